Base closure: frozen inputs, the top's grid and one clean sign-off
==================================================================

The base was at SIGNOFF PASS at every level, but on runs of two commits, with its outline
and pins frozen only in the documents and the top's IR drop 0.01% inside its share. This
record covers the changes that made it a rebuildable hand-off and the one clean sign-off run
that judges it.

Frozen outline and pins as inputs
---------------------------------

Each level's die and core are now numbers in its flow settings, and every signal pin comes
from the level's pin file (``flow/LEVEL/pins.txt``), which ``scripts/pin_file.py`` wrote once
from the routed base (commit ``a969dfd``; the top's file again in ``685a545`` for its new M9
supply pins). The trial placement that sized the partitions is gone from the floorplans. The
floorplan check compares die, core and every pin, supply pins included, with these files. It
fails on ``tests/cases/checks/floorplan/camera_pin_moved.txt``, the camera's file with
``link_tvalid`` one track east::

    FAIL frozen pins: 489 ports built against 489 in tests/cases/checks/floorplan/camera_pin_moved.txt,
      1 differ (link_tvalid: M3 40896 0 40914 37 frozen, M3 40680 0 40698 37 built)

Rebuilt from these inputs on the layouts of commit ``0d396c9``, every level came out byte for
byte the same: the DEF of every stage, GDS, netlist, SPEF, LEF and the three timing views of
camera and merge, and the top's DEF of every stage, GDS, netlist and SPEF. The top needed one
fix first: DEF's FIXED pin status is FIRM in the database (``9629b28``).

Window write hazard in the base camera
--------------------------------------

The final revision's review (finding F5) found that the base parser registered the window
span one cycle after the window bounds. A header in that cycle reserved rows for the old span
and kept the new bounds' pixels, and the camera's later lines were read from the wrong rows.
The registers run now ends with a window-write race that fails on the earlier parser (camera
3 line 13 onwards) and passes on the fixed one, which copies the bounds and enable with the
span (29 flops, commit ``54d840f``). The camera's layout changed with it; outline and pins did
not.

The top's IR drop
-----------------

On layout 9 the top dropped 2.29% on VDD and 2.22% on VSS against 2.3%. The sign-off step's
current map showed where. Each partition's current enters the top's grid at the middle of
each of its 27 M6 supply pins, and the pin, 0.29 um wide, carries it to the nearest M7 strap.
With M7 at a 10.8 um pitch that strap stood up to 6.2 um away (cameras 1 and 3, about 8 mV of
their 16 mV). The rest lay in the M8 and M9 mesh between the bump pads: a top cell in the
channel between cameras 2 and 3 read 6.4 mV with almost no current of its own.

M7 now runs at 5.4 um, the partitions' M6 pitch, with an offset that puts a strap of each net
within 1.8 um of every partition's middle, and M8 and M9 at 6.25 um with the 2.0 um straps
1.125 um apart (the deck's wide-metal spacing is 1.0 um). The worst drop of each partition and
of the top's own cells, in mV:

.. list-table::
   :header-rows: 1

   * - Net, run
     - camera 0
     - camera 1
     - camera 2
     - camera 3
     - merge
     - top cells
     - worst
   * - VDD, layout 9 (commit ``80c5100``)
     - 11.6
     - 15.9
     - 3.7
     - 16.0
     - 12.6
     - 6.4
     - 2.29%
   * - VDD, clean run (commit ``d7561be``)
     - 7.7
     - 7.3
     - 2.1
     - 6.5
     - 6.5
     - 3.3
     - 1.10%
   * - VSS, layout 9
     - 11.8
     - 14.7
     - 15.0
     - 15.5
     - 14.6
     - 9.7
     - 2.22%
   * - VSS, clean run
     - 6.8
     - 3.5
     - 7.9
     - 7.6
     - 6.2
     - 4.6
     - 1.13%

A trial of the grid on the unchanged camera read the same 1.10% and 1.13%.

The denser M7 made the top's detailed route harder (5,979 markers at its first iteration
against 2,216 before, all cleared) and added about 2,500 repair and hold buffers.

One clean sign-off run
----------------------

``make -j3 signoff`` ran on a clone of commit ``d7561be`` with an empty build folder, from
07:31 to 08:53 on 2026-12-26 (81 min 54 s, 15 cores), and ended with exit status 0. It built
every level to GDS and its views, ran the sign-off command at the camera, the merge and the
top one after the other, and then the project's checks on the routed layouts. Its layouts are
byte for byte those of the working build. From its log::

    SIGNOFF PASS camera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 2100 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hymettus: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    XCHECK PASS camera: 5 control outputs known for 64 cycles after reset
    XCHECK PASS merge: 15 control outputs known for 64 cycles after reset
    XCHECK PASS hymettus: 15 control outputs known for 64 cycles after reset
    SCAN SHIFT PASS: 3671 bits checked over 1190 cycles
    SCAN SHIFT PASS: 9474 bits checked over 1546 cycles
    SCAN SHIFT PASS: 38907 bits checked over 1546 cycles
    FLOORPLAN CHECK camera build/camera/final.def: PASS
    FLOORPLAN CHECK merge build/merge/final.def: PASS
    FLOORPLAN CHECK hymettus build/hymettus/eco.def: PASS
    FLAT func SS setup 19.5 ps hold 21.3 ps
    FLAT func FF setup 242.4 ps hold 6.4 ps
    FLAT shift SS setup 768.4 ps hold 29.7 ps
    FLAT shift FF setup 860.5 ps hold 8.5 ps
    CELL COUNTS: 106,233 placed standard cells against the first estimate of about 115,000 (92%)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - camera
     - merge
     - top
   * - setup slack at SS, func / shift (ps)
     - +85.0 / +4,641
     - +24.9 / +4,564
     - +45.6 / +625
   * - hold slack at FF / SS (ps)
     - +6.9 / +27.5
     - +6.4 / +21.6
     - +16.8 / +53.0
   * - static IR drop
     - 0.37%
     - 0.51%
     - 1.10% VDD, 1.13% VSS
   * - power at TT on the workload (mW)
     - 42.4
     - 35.8
     - 212.1 for the whole block
   * - clock insertion at SS / skew (ps)
     - 172.5 / 22.0
     - 194.5 / 17.4
     - 407.9 / 56.0 (26.0 at the ports)
   * - mutants caught, all / control
     - 100% / 95%
     - 96.7% / 90%
     - 100% / 100%
   * - synthesized / placed standard cells
     - 9,085 / 12,021
     - 24,567 / 31,052
     - 8,150 / 27,097

The whole bench's coverage at the top is 99.6% of lines and 99.0% of branches. The camera's
setup fell from +122.5 ps to +85.0 ps with the window fix's 29 flops, and its hold at FF rose
from +3.7 ps to +6.9 ps. The merge's figures are those of its earlier runs, since its layout
did not change.

Final revision, first builds
----------------------------

The final revision's camera (``eco/final/rtl.patch``) built in the frozen outline and pins
with 51.4% utilization and +56.8 ps of setup at the router's extraction; its bench, coverage
and mutants pass (``make final-bench``: mutants 100% and 95%, the survivor camera 93 as on the
base). Its first whole sign-off run (``signoff/camera_final.toml`` in the final tree) passed 27
checks, among them ``frozen`` (pins, pin order and outline against the base's routed camera),
and failed one::

    PASS  frozen       3 of 3 items passed, 48 s
    FAIL  slack        34 of 36 items passed, 63 s
            fail hold/func/FF: -0.002379 ns (at least 0), scan_in[3] to u_tag_queue.g_entry[10].value[51]$_DFF_P_/SI; 9 of 7473 endpoints miss, by 0.004356 ns in all
    SIGNOFF FAIL camera_final (not signed off): 27 passed; failed: slack

The camera's flow repairs hold with a 5 ps margin, which left the base +6.9 ps at FF and the
final camera 2.4 ps short on scan inputs. The final top did not route clean: the router left 37 markers and the ECO round 43,
all at the channel mouths above the partitions, and the hand-off stage stopped on the shorts.
The thin soft blockages above each partition push the repair and slew buffers into the mouths
between them: in the base top a 10 x 8 um box at the mouth between camera 3 and the merge
holds 532 cells, where boxes of the same size over camera 3 and over the merge hold 77 and 58.
The base routed clean at that density and the final top did not.

Trials on scratch copies of commit ``d95b49c``, not committed, point at the next changes. Each
alters the base's layouts too, so it comes with the next sign-off of both revisions. Together
they did not route the base top, so the mouth between camera 3 and the merge needs more room
for its horizontal wires than these give.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - one thin strip over the whole partition row, above and below, in place of one per
       partition
     - base top: route and ECO 0 markers, setup +37.6 ps at the router; final top: route and
       ECO 0 markers, setup +42.6 ps, merge copy unchanged
   * - camera hold margin 10 ps, then 15 ps (was 5)
     - final camera at sign-off's slack step: hold at FF +0.07 ps, then +4.6 ps; setup +62.8
       ps, then +63.9 ps
   * - both together (strip, and the camera at 15 ps)
     - final camera: utilization 53.1%, setup +58.1 ps at the router; final top: route and ECO
       0 markers, setup +76.9 ps; base top: global route failed with congestion (GRT-0116),
       35 tracks used against 23 in the gcells at camera 3's north-east corner and the merge's
       north-west corner, the same mouth

Not run or open
---------------

- The final revision's sign-off runs, its top layout and the comparison of both revisions'
  pins are open.
- The four surviving mutants stay in ``signoff/pending`` with the judgements of the
  specification's verification section.
- The merge was not rebuilt and its layout is unchanged since commit ``db555a3``.
