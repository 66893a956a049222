Release 1.4: the merge's write order
====================================

Release 1.4 repairs how the merge writes its lines, on the standard card, the customer's card
and the fast grade. This record covers the case that found the fault, the RTL trials that
decided the repair, the layout trials at the tops, and the record sign-off runs. Bench figures
are from Verilator on the project's bench (``tools/sim/bench.sh``), layout figures from the
router's reports with its threads pinned at four.

The case
--------

The second part of ``+test=mixed_lengths`` drives every link at 12.5 Gb/s (7 beats in 19
cycles, each link at its own phase), link 1 with 4,096-pixel lines back to back and links 0, 2
and 3 with one-pixel lines, then 16-pixel lines, with the host always ready. It checks that
every camera's DROP_NO_SPACE stays 0 and that every line sent is described and written. On the
RTL of commit ``a8dd7ed``, the merge of releases 1.0 to 1.3::

    link rate, 1-pixel lines: camera 0 sent 3686, descriptors 3341, written 3341, DROP_NO_SPACE 345
    link rate, 1-pixel lines: 1037 of 11064 lines lost, W busy in 62.8% of 20000 cycles
    link rate, 16-pixel lines: 27 of 1848 lines lost, W busy in 46.4% of 10000 cycles

Cameras 2 and 3 lost 345 and 347 lines. Lines were written in pick order: a line of 512 rows
held W for at least 512 cycles, the 16-entry line queue filled with lines behind it, and its
free flag then stopped every pick, so the short-line cameras ran out of tag entries.

RTL trials
----------

Each trial ran all twelve bench runs and was laid out through routing at the merge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Trial
     - Bench
     - Merge utilization (46% target)
     - Setup at the router
   * - 1. Per-camera line queues of 8, lines take turns burst by burst (bursts of at most
       16 beats), a line with rows left goes back to the end
     - ``workload`` 956 W beats per 1,000 cycles (limit 990): the four long lines were
       written side by side, ended together, and left W idle until a camera completed its next
       line; ``reset_core`` found no burst of 100 beats
     - 48.9%
     - +28.3 ps
   * - 2. Short lines (at most 16 rows) ahead of long lines, long lines in pick order
     - link-rate phase: 197 of 11,064 lost, since the generator formed bursts of the long
       line as far ahead of W as the 32-entry burst queue allowed
     - not laid out
     -
   * - 3. As 2, at most three bursts of long lines ahead of W, per-camera queues of 4
     - link-rate phases pass; the first part of ``mixed_lengths`` fails: a camera whose queue
       was full of lines behind another camera's long line lost its age order at the pick
       ("camera 2 line 26 picked before the older camera 1 line 26"), and camera 0 lost 4 of
       its own short lines behind its long line (it held 4 + 24, where the shared queue held
       16 + 24)
     - 45.1%
     - +28.9 ps
   * - 4. As 3 with one shared queue of 16 entries that frees out of pick order, and two turn
       queues of entries
     - all twelve runs pass; link-rate phases 0 of 11,064 and 0 of 1,848 lost
     - 46.5%
     - +21.3 ps
   * - 5. As 4, burst queue entries without their end offsets (each camera's ring offset kept
       on the response side): kept
     - all twelve runs pass, with the same link-rate figures
     - 44.1%
     - +18.4 ps

Trial 5 has 8,509 flops against 9,181 in trial 4: the burst queue's 32 entries fell from 36
bits to 12. The bench's W-busy figures in the link-rate phases are 67.9% and 46.9%.

Top routing
-----------

The merge's new views and the release 1.1 and 1.2 RTL at the customer's top moved the tops'
global routing at the four channel mouths on the partition row's north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Top
     - Strip above the row
     - Global route
   * - customer's card
     - 8 um
     - GRT-0116, 444 congested regions, 160 between camera 3 and the merge, the rest at the
       other three mouths. The tree's setup round started on a miss (-66.8 ps at
       ``m_axi_bready``) and removed no buffer; a second round that started clean (+97.2 ps)
       took its buffer step back and removed none either.
   * - customer's card
     - 12 um
     - 24 edges over adjusted capacity, all with free tracks; routed, +82.6 ps at the router.
       The second setup round removed 4,468 buffers and added 2,484.
   * - customer's card
     - 12 um, density 0.50
     - GRT-0116
   * - standard card
     - 8 um
     - 295 edges over adjusted capacity, free tracks; routed, +67.8 ps
   * - standard card
     - 12 um
     - 2,427 edges over adjusted capacity, free tracks; routed, +90.8 ps; +90.6 ps after the
       ECO round
   * - fast grade
     - 12 um
     - GRT-0116, 1,236 regions, 239 between camera 3 and the merge
   * - fast grade
     - 8 um
     - 317 edges over adjusted capacity, free tracks; routed, +35.3 ps

Both cards take 12 um and the fast grade keeps 8 um (``eco/fast/flow.patch``). The mouths stay
the tops' weak point: a placement rule there is left for the next floorplan change.

The customer's card's camera and top take spare cells after routing (stage ``spares``): 132 in
11 groups in the camera and 240 in 20 groups in the top, each group in free sites on its own
tie net, with no other net's wiring taken off.

The top's ECO round
-------------------

The first sign-off run of the standard card's top (commit ``1c625ad``) failed two checks::

    FAIL  crossings    7 of 8 items passed
          fail unlisted/func: 8 crossings with no [[crossing]] entry: u_merge.m_axi_awlen[7]
          (asynchronous) to u_aw_slice.skid_data[20] (core_clk)
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 34 pins over; worst g_camera[3].u_midpoint.merge_row_data[1]$_DFF_P_/SE
          0.3618 ns (at most 0.32), rebuffer99/A 0.3613 ns (at most 0.32)

The merge's ``m_axi_awlen[7:4]`` are now tied low, so its view gives them no clock: they join
the static entry of the merge's other tied outputs, by bit. The 34 pins are the scan enable
tree of cameras 2 and 3's midpoint flops (``rebuffer95`` and ``rebuffer99`` drive them), which
the routed wires put over the limit. A slew repair in the ECO round (``cd1bea3``) added 523
cells elsewhere but left these 34 as they were (0.3619 ns in the second run): the functional
constraints hold ``scan_en`` by case analysis, so the timer gives its nets no slew. The round
now frees the test pins for its slew repair, as placement does (``69ddcf7``).

At the fast grade the ECO round's slew repair took the top from +35.3 ps after routing to
-72.6 ps: it laid eight buffers on camera 0's midpoint-to-merge row wires across the die, with
up to 158.6 ps of slew inside the chain. The fast grade's patch takes the repair out of its
round, which then gives +35.2 ps and +14.4 ps hold at the router.

Sign-off
--------

Record runs of the layouts above, with ``runs/signoff.csv`` rows. The standard card's camera and
merge ran on ``1c625ad``; every level's flow was built again at ``cd1bea3`` and ``69ddcf7`` and the
camera's and merge's routed DEF and GDS came out with the same SHA-256, so those two runs stand.
The standard card's top and the customer's card's three levels ran on ``69ddcf7``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 14 14 24

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - IR drop
     - Mutants (all / control)
   * - camera
     - PASS, 28 items
     - +85.0 ps
     - +6.9 ps
     - 0.37%
     - 100% / 95%
   * - merge
     - PASS, 28 items
     - +23.8 ps
     - +6.3 ps
     - 0.52%
     - 86.7% / 85%
   * - hymettus
     - PASS, 29 items
     - +96.2 ps
     - +16.9 ps
     - 1.13%
     - 96.7% / 100%
   * - camera_final
     - PASS, 28 items
     - +63.9 ps
     - +4.6 ps
     - 0.32%
     - 100% / 95%
   * - merge_final
     - PASS, 27 items
     - +23.8 ps
     - +6.3 ps
     - 0.52%
     - 93.3% / 85%
   * - hymettus_final
     - PASS, 29 items
     - +83.3 ps
     - +16.1 ps
     - 1.13%
     - 96.7% / 100%

The merge's survivors on ``1c625ad`` were 16, 20, 26 and 30 (all) and 92, 103 and 108 (control).
On the customer's card's bench (``69ddcf7``) 30 is caught by ``own_long_line`` and 16 is proved
equivalent, so 93.3% of the all draw. The top's survivor 30 is a grant stuck in the staging count,
which at most 32 bursts of 16 beats never let fill (``signoff/pending``).

The project's checks passed on both cards (floorplan with frozen pins, scan chains and shift
simulation, four-state reset, SLVT share, IR sources), except flat timing of the customer's
card at FF::

    FLAT func FF setup 290.6 ps hold -9.3 ps
    FLAT shift FF setup 861.3 ps hold -1.9 ps
    link3_tdata[1] (in) -> g_camera[3].u_link_slice.camera_tdata[1]$_DFF_P_/D   -9.3 (VIOLATED)

Sign-off times that path at +16.1 ps: its port budget counts from the clock arrival at the top's
reference register (``u_aw_slice.out_data[7]``, 235.9 ps), while the flat run, with the partitions'
registers in the design, takes the reference from their mean (207.2 ps). The standard card's flat
run passes (func SS setup +18.5 ps, func FF hold +6.6 ps, shift FF hold +7.9 ps). Not resolved at
this commit.

Not run at release 1.4: the fast grade's sign-off runs and checks, ``make handoff`` and its
hand-off SDC comparison, and a release run of ``make signoff``.
