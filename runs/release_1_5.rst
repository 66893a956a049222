Release 1.5: lines behind long lines
====================================

Release 1.5 repairs the merge's line queue and write order once more, on both cards and the
fast grade, takes the port budgets' reference in flat timing from the top's own registers, and
keeps the tops' cells out of the channels between the partitions. Bench figures are from the
project's bench (``tools/sim/bench.sh``), in Verilator unless the simulator is named; layout
figures are from the router's reports with its threads pinned at four.

The cases
---------

Two cases join the link-rate part of ``+test=mixed_lengths``, each from a core reset with every
link at 12.5 Gb/s and the host always ready (commit ``57efb1e``). On the merge of ``ee055f1``::

    link rate, a 136-pixel line per 100 on link 0: 593 of 10434 lines lost, W busy in 64.1% of 20000 cycles
      DROP_NO_SPACE 194, 198, 201 and 0 on cameras 0 to 3
    link rate, a 4096-pixel line per 1500 on link 1: 192 of 10380 lines lost, W busy in 66.1% of 20000 cycles
      DROP_NO_SPACE 64, 64, 0 and 64 on cameras 0 to 3

In case A, camera 0's 17-row line waited for camera 3's 512-row line, since long lines were
written one after another in pick order; camera 0's one-pixel lines queued behind it until the
16 shared entries were full, and the full queue then stopped every camera's picks. In case B
camera 1's lines behind its own 4,096-pixel line filled the queue the same way.

The repair
----------

Each camera has its own line queue of eight entries (``merge_line_queue``), whose free flag
gates only its own camera in the pick, and the burst generator takes turns among the four
queue heads: short heads first, burst by burst, then the long head of the smallest size class
(at most 64, at most 256 rows, longer), the line under way written to its end within its class.
The first form of the generator, burst-by-burst turns among every long line, passed both cases
but gave 956 W beats per 1,000 cycles in ``+test=workload`` (limit 990), as the first trial of
release 1.4 did: with four long lines written side by side, each camera held a half-written
line in its buffer, dropped lines at the header for space, and W idled when two cameras had no
whole line. With the line under way written to its end, the workload gives 1,000.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run (Verilator, seed 7)
     - ``ee055f1``
     - ``0c9c714``
   * - link rate, 1-pixel lines
     - 0 of 11,064 lost
     - 0 of 11,064 lost, W 67.9%
   * - link rate, 16-pixel lines
     - 0 of 1,848 lost
     - 0 of 1,848 lost, W 46.9%
   * - case A
     - 593 of 10,434 lost
     - 0 of 10,434 lost, W 67.2%
   * - case B, cameras 0 and 3
     - 64 and 64 lost
     - 0 and 0 lost (camera 1 drops 107 of its own lines behind its own long line)
   * - ``+test=workload``
     - 1,000 W beats per 1,000 cycles
     - 1,000
   * - line latency
     - 13 cycles
     - 13 cycles

All twelve runs pass in Verilator and in the simulator, on both cards' benches. A scratch copy
of the bench with a fixed B delay, four links of one-pixel lines at 12.5 Gb/s and the simulator
gave no loss while each B reached the pins within 25 core cycles of its burst's last W beat, 84
of 14,744 lines lost at 26 and 1,564 at 31. With all links at one beat per cycle and one-pixel
lines, W stayed busy in 99.8% of the cycles with B within 14 cycles and 96.8% at 15, the same as
on the merge of ``ee055f1``.

The merge placed at 40.9% utilization (+39.0 ps setup) and routed at 43.6% (+26.0 ps at the
router), in its frozen outline and pins, 31,198 placed cells against 31,287.

Top routing
-----------

On the new merge's views the standard card's top overflowed global routing (GRT-0116, 1,353
congested gcells, 699 of them a single net pushed through capacity 0 over camera 1). The clock
stage's repairs had put 303, 555, 754 and 718 cells into the four 10 um channels between the
partitions, nearly all within 30 um of their north mouths; ``rebuffer2566`` in the channel west
of camera 1 drove ``rebuffer2568`` in the channel east of it. A hard placement blockage now
covers each channel's rows between their end caps (``4bf8d10``). Both tops then routed with no
DRC marker: the standard card's at +28.2 ps setup after its ECO round, the customer's at +65.4 ps
after spares (the router's figures).

Flat timing
-----------

``flow/lib/flat_reference.tcl`` times the top with the partitions as macros, as sign-off does,
and names the register that the SDC picks for each clock; the flat run counts the port budgets
from it (``3f7fe7e``). The customer's card's run, on the layouts above::

    FLAT func FF reference core_clk g_camera[0].u_link_slice.pin_tready$_SDFF_PP0_/CLK
    FLAT func SS setup 26.2 ps hold 21.8 ps
    FLAT func FF setup 276.4 ps hold 5.6 ps
    FLAT shift FF setup 862.7 ps hold 8.9 ps
    u_merge/g_head[3].u_head.g_entry[5].value[93]$_DFF_P_/SI   5.6 (MET)

The standard card's: func SS setup +26.2 ps, func FF hold +5.6 ps, shift FF hold +8.5 ps. The
worst hold is now inside the merge (a scan input of a head entry) on both cards, not on the link
inputs.

Sign-off
--------

Record runs on ``3f7fe7e``, rows in ``runs/signoff.csv``. The cameras' layouts were not rebuilt
(their inputs did not change), but the camera's sign-off bench is the whole block's: the top's
first run failed ``levels``, since the camera's report of release 1.4 named the old merge RTL
among its inputs::

    FAIL  levels       1 of 2 items passed
          fail camera: build/signoff/camera/report.json says PASS, but changed since:
          rtl/merge/merge.sv, rtl/merge/merge_burst_generator.sv, ...

Both cameras were judged again, then both tops.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 14 14 24

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - IR drop
     - Mutants (all / control)
   * - merge
     - PASS, 28 items
     - +33.2 ps
     - +3.9 ps
     - 0.53%
     - 96.7% / 90%
   * - merge_final
     - PASS, 27 items
     - +33.2 ps
     - +3.9 ps
     - 0.53%
     - 96.7% / 90%
   * - camera
     - PASS, 28 items
     - +85.0 ps
     - +6.9 ps
     - 0.37%
     - 100% / 95%
   * - camera_final
     - PASS, 28 items
     - +63.9 ps
     - +4.6 ps
     - 0.32%
     - 100% / 95%
   * - hymettus
     - PASS, 29 items
     - +31.0 ps
     - +17.1 ps
     - 1.13%
     - 93.3% / 95%
   * - hymettus_final
     - PASS, 29 items
     - +88.4 ps
     - +17.0 ps
     - 1.13%
     - 93.3% / 95%

The standard card's top is worst on camera 1's row data into its midpoint register (+31.0 ps at
SS), then ``m_axi_awready`` into the AW slice (+37.5 ps); release 1.4's top read +96.2 ps.

Survivors. The merge's: 15 (bit 9 of a head-time difference stuck at 1 in a compare with 2^31,
which reads only bit 31), 93 and 106 (head entries that reset no longer loads, each written
before it is read). The top's: 24 (the same for a line queue entry), 29 (the row scheduler's
grant stuck at 1 in its count of free staging rows) and 101 (control: the long-line turn pointer
never moves, so long lines of one size start in fixed camera order); on the customer's card the
same three, the last numbered 100. For 101 the workload run
now checks that no camera falls more than two written lines behind another (``9c851e6``): on the
simulator it fails on the mutant (lines written 6, 5, 3, 1) and passes on the design (4, 4, 4,
3) on both benches, and the top's mutant run in ``.ci/run`` on that tree caught it. The record
runs above predate that check; sign-off was not run again after it.

The project's checks passed on both cards (floorplan with frozen pins, scan chains and shift
simulation, four-state reset, SLVT share 2.9 / 3.4%, 9.1% and 7.3 / 15.4%, IR sources, cell
counts 104,085 and 110,162 placed besides 768 spares), and flat timing as above. ``make
handoff`` wrote the three hand-off folders again; the hand-off SDC comparison passed its twelve
cases on each card.

The fast grade was laid out again on the new merge by ``make handoff`` (merge +17.0 ps setup at
the router, 44.1% utilization; top +31.8 ps after its ECO round) but not judged by sign-off.

Not run at release 1.5: the fast grade's sign-off runs and checks, and a release run of ``make
signoff``. The workload check of ``9c851e6`` ran in the simulator on both benches and in
``.ci/run``'s bench and mutant runs, not in a sign-off run.
