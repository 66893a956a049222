Release 1.3: the fast grade
===========================

The fast grade is the standard card closed with ``core_clk`` at 869 ps (1.15 GHz) and
``cfg_clk`` at 1,738 ps, in the standard card's outlines, pins and floorplans, with the same
RTL. This record covers the trials that decided its flow and the sign-off runs of its three
levels. Every trial ran in the fast tree (``make fast-tree``) with the router's threads pinned
at four, so a run repeats exactly: the build made again from an empty folder on ``72a777b``
gave the same cell counts, utilization and slacks at every stage as the trials.

Trial 1: the periods alone
--------------------------

The first trial took ``eco/fast/clocks.patch`` alone, which sets the periods in the
constraints and the design descriptions, and ran every level through the standard card's flow.

The merge's placement missed by 37.7 ps on three paths, all from the ``desc_tready`` port to
the descriptor queue's occupancy count, whose ripple adder sits behind the port's 434.5 ps
budget::

    434.5  434.5 v input external delay
    466.6 v input3066/Y (BUFx3_ASAP7_75t_SL)
    670.0 ^ _33756_/CON (FAx1_ASAP7_75t_SL)
    764.4 v _33759_/CON (FAx1_ASAP7_75t_SL)
    834.5 ^ u_descriptor.queued[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    -37.7   slack (VIOLATED)

The pick's paths, the known risk at this period, were +17 to +31 ps at placement. The placement's
estimate has no timing repair behind it, and the clock stage's repair closed the port paths
without a change of RTL (+21.2 ps). The camera placed at +43.0 ps. Both partitions routed with
no DRC marker, and sign-off's ``slack`` and ``electrical`` passed on them: camera +76.6 ps
setup at SS and +4.58 ps hold at FF, merge +18.2 ps and +4.62 ps. The merge's utilization
rose from 43.3% at placement to 45.9% after the repairs on global wires, under its 46%.

The top's global route failed (GRT-0116) with 662 gcells over capacity, 206 of them at the
mouth between camera 3 and the merge at the partitions' north edge and the rest at the other
three mouths and over camera 1. Its clock stage had left 28,192 cells, against 25,795 at
943 ps. The tree's setup round started on one miss, ``scan_in[36]`` to the SI pin of
``u_aw_slice.out_data[42]`` in functional mode (-75.1 ps, a north pin to a flop at the south
edge behind the scan ports' 86.9 ps), and a round that starts with a miss took out no buffer.
At 943 ps the same round starts clean and removes 3,042 of the placement's repair buffers
(RSZ-0059), which is what left room at the mouths.

Trial 2: a second setup round at the top's clock stage
------------------------------------------------------

``eco/fast/flow.patch`` adds a second setup round, a hold round and detailed placement after
the top's tree. The second round starts clean and removed 2,214 buffers and put in 1,426,
leaving 27,392 cells. Global routing then passed with 48 gcell edges over the adjusted
capacity, all with free tracks (454 at 943 ps), and the top routed with no marker. The
partitions are unchanged from trial 1.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 12 12 12 12

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
     - Util.
     - SLVT
   * - camera
     - placed
     - +43.0
     - 0
     - 12,042
     - 1,968.8
     - 45.8%
     - 8.5%
   * - camera
     - routed
     - +64.9
     - 0
     - 13,829
     - 2,123.8
     - 49.4%
     - 4.4%
   * - merge
     - placed
     - -37.7
     - -78.7
     - 30,389
     - 5,449.6
     - 43.3%
     - 13.6%
   * - merge
     - clock tree
     - +21.2
     - 0
     - 33,112
     - 5,704.6
     - 45.3%
     - 11.4%
   * - merge
     - routed
     - +14.5
     - 0
     - 33,778
     - 5,777.6
     - 45.9%
     - 7.3%
   * - top
     - placed
     - -34.5
     - -34.5
     - 27,217
     - 2,637.1
     - 5.3%
     - 4.2%
   * - top, trial 1
     - clock tree
     - +0.8
     - 0
     - 28,192
     - 2,784.5
     - 5.6%
     - 0.2%
   * - top, trial 2
     - clock tree
     - +60.7
     - 0
     - 27,392
     - 2,622.1
     - 5.3%
     - 2.5%
   * - top, trial 2
     - global route, repaired
     - -44.6
     - -165.6
     - 34,730
     - 3,220.8
     - 6.5%
     - 12.6%
   * - top, trial 2
     - routed
     - +49.5
     - 0
     - 34,730
     - 3,220.8
     - 6.5%
     - 3.2%
   * - top, trial 2
     - timing ECO round
     - +49.3
     - 0
     - 35,273
     - 3,263.3
     - 6.6%
     - 3.2%

Figures are the router's at SS: estimates before routing, extraction after it. Utilization is
the flow's summary of cells over the core less the macros. Every routed level had 0 DRC
markers. At 943 ps the top's global-route figure was -21.1 ps after repair and +11.2 ps
routed, so the fast top's estimates are as pessimistic as the standard card's.

Sign-off's ``slack`` and ``electrical`` on trial 2's top passed: +58.9 ps setup at SS and
+14.4 ps hold at FF. Flat timing of the three levels (``make flat-timing`` in the fast tree)
passed in both modes at both corners:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - All paths, setup / hold
     - ``cfg_clk`` only
     - AXI4-Lite inputs
     - AXI4-Lite outputs
   * - func SS
     - +15.1 / +19.5 ps
     - +466.9 / +54.8 ps
     - +466.9 / +59.6 ps
     - +583.2 / +136.5 ps
   * - func FF
     - +206.5 / +5.6 ps
     - +663.9 / +16.9 ps
     - +663.9 / +16.9 ps
     - +728.3 / +66.1 ps
   * - shift SS
     - +681.5 / +28.3 ps
     - +4,623.0 / +55.1 ps
     - +4,589.1 / +47.6 ps
     - +4,685.0 / +148.5 ps
   * - shift FF
     - +781.7 / +9.3 ps
     - +4,800.7 / +18.5 ps
     - +4,768.9 / +22.6 ps
     - +4,847.3 / +60.4 ps

The worst flat setup path at SS is still the merge's pick (+19.5 ps at 943 ps). The
``cfg_clk``-only paths kept 466.9 ps of their 1,738 ps (490.9 ps at 943 ps on the standard card's
build, in the same session's script), so the 148 ps that they lose in budget is not where the
grade is limited.

No RTL change was made: no placed or routed report at 869 ps showed a path that the flow's
sizing, threshold choice and placement did not close.

The bench at 869 ps
-------------------

Sign-off's ``bench`` on ``hymettus_fast`` (``--only lock,design,bench``) failed two of its 17
items::

    fail clock/core_clk: period_ns is 0.869; the runs applied 0.944 ns
    fail clock/cfg_clk: period_ns is 1.738; the runs applied 1.888 ns

Every run passed, with the workload's figures as at 943 ps (1,000 W beats per 1,000 cycles,
no link stall, line latency 13 cycles). The bench is locked for this release. Its clock
generator computes the half periods from ``core_period`` at time 0, before its main block
applies ``+period_ns``, so every run keeps the declared 0.943 ns (0.944 ns after rounding
0.4715 ns to the 1 ps step). A copy of the bench with a print in each block showed the order::

    PROBE clock block at 0 reads core_period 0.943000 high 0.471500
    PROBE main block at 0 sets core_period 0.869000

The fast grade can't mend this in its RTL or flow, since no patch of the fast grade may touch
``tb/``, so the item stands in ``signoff/pending`` for the three fast levels and the grade is
not released. In its place, ``make fast-bench-period`` runs every run of the design
description on a scratch copy of the fast tree whose clock generator reads ``+period_ns``
itself (``tests/cases/bench/clock_period.patch``), and checks that each run passed at
0.869 ns. ``make fast-bench-period-selftest`` shows it failing on the locked bench.

Record runs
-----------

The fast build was made again from an empty folder by ``make fast-signoff`` on ``c0645ca``,
and sign-off judged its three levels one after the other with ``--record``, which wrote the
rows ``camera_fast``, ``merge_fast`` and ``hymettus_fast`` of ``runs/signoff.csv``. Every check
passed but those that the bench's period decides:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Run
     - Setup at SS
     - Hold at FF
     - Verdict
     - Open (in ``signoff/pending``)
   * - ``camera_fast``
     - +76.6 ps
     - +4.6 ps
     - OPEN
     - ``bench`` (clock/core_clk), ``power`` (period/core_clk), ``ir``
   * - ``merge_fast``
     - +18.2 ps
     - +4.6 ps
     - OPEN
     - ``bench``, ``power``, ``ir``, as the camera
   * - ``hymettus_fast``
     - +58.9 ps
     - +14.4 ps
     - OPEN
     - ``bench`` (clock/core_clk and clock/cfg_clk), ``power``, ``ir``, and ``levels``, which
       reads the partitions' OPEN reports

The worst setup paths are in the camera's parser (``u_parser.window_first_q[1]`` to
``u_parser.context_pixels[12]``), the merge's pick
(``u_registers.g_ring[1].read_word[4]`` to ``u_pick.head_room_q[1]``) and, at the top, the
tag bus from camera 1 to its midpoint flop. Hold at FF is thinnest on the camera's packer
into a line-buffer memory's write data (+4.6 ps) and on the merge's tag input from camera 0
(+4.6 ps), as thin as on the standard card (+6.9 and +6.4 ps). The clock trees hold their
port registers within 15.8 ps (camera), 11.7 ps (merge) and 24.2 ps (top, core_clk) of their
mean, under the 43.5 ps that 5% of 869 ps allows, and clock slew at TT is at most 27.2 ps.

The first run of the camera and the merge took power and IR as failures, since only the
bench item was pending then, and the top's first run stopped at once on a pending row with a
two-word reason. The pending rows were completed and all three runs were made again; the
figures above are those of the second runs, and the camera's and merge's equal those of
their first runs.

The project's checks on the same build (``make -C build/fast/tree checks flat-timing
cell-counts CHECK_AT=routed REVISION=fast``) all passed: floorplan with the frozen pin files
(utilization 49.4% and 45.9% routed, 45.8% and 43.3% placed), scan chains with the shift
simulation (3,671, 9,474 and 38,907 bits), four-state reset at every level on RTL and netlist,
SLVT 4.2%, 9.9% and 12.3%, the top's 430 IR feed points, flat timing (above) and cell counts
(105,071 placed against 103,724 on the standard card). ``make fast-rtl``,
``fast-configs-selftest``, ``fast-rtl-selftest``, ``fast-bench-period`` (12 of 12 runs at
0.869 ns) and its self-test passed.

From a clean checkout
---------------------

A fresh clone of ``1fde21c`` with an empty build folder ran ``make -j3 fast-checks``, which
built the standard card's routed layouts (the fast grade's ``[frozen]`` starts) and the fast
grade's, ran the three sign-off runs with ``--record`` and every check and self-test above:
exit 0 after 58 min 9 s on 15 cores. The three verdicts were SIGNOFF OPEN on the same items,
the fast rows that it wrote into ``runs/signoff.csv`` equal the committed ones, and the routed
DEFs and synthesized netlists of both the standard card's levels and the fast grade's levels
have the same SHA-256 as those of the working build from which the record runs above were made.
Then ``make -j3 fast-handoff`` and ``make fast-pictures`` in the same clone wrote
``build/handoff/fast`` (38 files with the manifest, HANDOFF SDC PASS in 12 cases) in 10 min,
its netlists and GDS equal to the working build's, and its routed pictures equal to the working
build's, from which the committed ones were scaled.

Not run in this work: a release run of ``make signoff`` with the fast grade, which cannot pass
while the bench item is open, and so no release run of the standard card and release 1.2 on
this commit either.
