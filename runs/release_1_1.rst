Release 1.1
===========

Release 1.1 changes the customer's card by an ECO on release 1.0's routed final camera and top:
the top gains ENC_INDEX_COUNT and the ID 0x48594D02, and the top and the camera gain spare
cells. The standard card stays at release 1.0. This record covers how the ECO came to its
present form, run by run, and the release run.

Finding the cones
-----------------

The change is 32 new flops in the decoder and a new input of the register file's read
multiplexer. Synthesis of the patched top took 2 s and gave 8,284 cells against release
1.0's 8,150.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Comparison of the two synthesis netlists
     - Result
     - What it showed
   * - cone structure only
     - 414 changed endpoints, 1,873 gates to copy
     - Synthesis maps the whole top again. The time counter's cones, for example, came back
       as OA21/AO21 where release 1.0 had OA332, with the same function.
   * - structure, then random simulation of differing cones (2^18 patterns)
     - 0 changed endpoints
     - Too weak: the read path's new arm is reached only with a 10-bit address, the top
       window and a read state together, rarer than one pattern in 2^17.
   * - structure, then a satisfiability check of differing cones
     - 32 changed (``s_axil_rdata`` D), 376 proved equal, 686 gates
     - Exact. Kept.
   * - as above, sharing every old net of the same structure
     - 400 gates
     - Used for the first layouts.
   * - as above, sharing only old nets of three or more loads
     - 570 gates
     - Kept, for the timing reason below.

Layout trials
-------------

Each trial ran the three sessions of the top's ECO (change and spares, functional repair,
shift repair) on a scratch copy of the release 1.0 build. Slacks are the router's at SS on its
own extraction after the functional round, against its repair margin of 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Trial
     - Set-up
     - Setup WNS
     - Cause found and next step
   * - 1
     - 400 gates; new cells at the mean of their neighbours, legalized; repair over the
       whole top
     - -56.6 ps
     - The slew repair put 950 buffers on 943 nets, most of them untouched by the change.
       Start cells and every net without an ECO cell are kept from optimization from now on.
   * - 2
     - repairs on ECO nets only
     - -34.0 ps
     - ``u_encoder.count[9]`` to ``index_count[15]``: the new flop's clock net (the nearest
       flop's) arrived 54 ps before the launching count flop's. New flops now take the clock
       net of the nearest register that launches into them.
   * - 3
     - clock of the launching register
     - -55.9 ps
     - ``count[25]`` to ``count[31]``, an unchanged path: fifteen new flops on one clock
       leaf net moved its latency. At most two new flops a clock net from now on.
   * - 4
     - two new flops a clock net
     - -43.1 ps
     - ``count[25]`` to ``count[31]`` again, +76.9 ps in release 1.0: every carry net of the
       count's adder had gained a load from the copied index logic (fanout 1 to 2), adding
       132 ps. Cones now share only old nets of three or more loads (570 gates).
   * - 5
     - 570 gates
     - -63.0 ps
     - The copied adder's cells were scattered up to 12 um by legalization round their old
       neighbours, in a region of 57% utilization. New cells now get a global placement with
       every start cell locked before legalization.
   * - 6
     - global placement of the new cells
     - +0.3 ps
     - ``g_register_link[4].reg_wdata[14]``, unchanged, from +80.7 ps: the new registers'
       reset loads sat at the root of the core reset's buffer tree. Inputs of new cells now
       move to the copy of their net, behind its repair buffers, whose driver is nearest.
   * - 7
     - taps behind repair buffers
     - +20.5 ps
     - Kept. 602 cells added, 436 removed, 235 inputs moved behind buffers, 243 cells added
       or resized by the functional repair and 3 by the shift repair, 0 router markers.

The first 1.1 sign-off run of the camera passed every check but ``frozen``, which refused
``except = ["spare_*"]``: "frozen.except names that match no change". New cells move no start
cell and are counted as added, so only removed start cells stand under ``except``. The camera's
frozen check then passed alone: 132 cells added, 0 removed, 0 resized, 0 moved, 13 nets
rerouted.

The north band
--------------

The change lies in the north band above camera 2 and camera 3, round the AXI4-Lite pins
(``runs/release_1_1_eco_region.png``: copied cones and new registers green, spare groups
cyan). The first incremental global route of the change left 1,324 tracks of overflow on 802
gcell edges, all with free tracks on other layers. Its congestion report lists 590 gcells over
capacity, by at most 7 tracks, all between x 203 and 249 um and y 173 and 196 um: inside the
ECO's cluster above camera 2, at least 6 um above the partition row (top edge y 166.3 um). No
gcell at a channel mouth between partitions was over capacity. The router's further passes
and the detailed route cleared the overflow with 0 markers, and the two repair rounds' routes
left 141 gcells over capacity in the same box, also cleared.

.. image:: release_1_1_eco_region.png

.. image:: release_1_1_top.png

The release run
---------------

``make -j3 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of ``675c9d7`` beside the
locked limits, with an empty build folder, from 20:39 on
2026-12-26 to 23:33 (173 min 36 s, 15 cores), and ended with exit status 0. A first attempt
with ``SIGNOFF_FLAGS="--release --record"`` was stopped
after its base runs, each of which printed "SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own": a release run compares its figures with
``runs/signoff.csv`` and cannot write them. The 1.1 rows were then taken from the recorded runs
of the same layouts described above (committed in ``675c9d7``), and the release run compared
against them. From its log::

    LOCK PASS
    SIGNOFF PASS camera: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hymettus: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN SHIFT PASS: 38907 bits checked over 1546 cycles
    FLOORPLAN CHECK hymettus build/hymettus/eco.def: PASS
    IR SOURCES signoff/hymettus.toml: PASS
    FLAT func SS setup 19.5 ps hold 21.3 ps
    FLAT func FF setup 241.2 ps hold 6.4 ps
    FLAT shift FF setup 860.2 ps hold 8.5 ps
    CELL COUNTS: 103,724 placed standard cells against the first estimate of about 115,000 (90%)
    RELEASE CONFIGS: signoff/camera_1_1.toml, merge_1_1.toml, hymettus_1_1.toml written (32 new registers, 436 removed cells)
    SIGNOFF PASS camera_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS merge_1_1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hymettus_1_1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SCAN CHECK camera build/camera/eco11.def: PASS
    SCAN CHECK hymettus build/hymettus/eco11.def: PASS
    SCAN SHIFT PASS: 38635 bits checked over 1546 cycles
    FLOORPLAN CHECK hymettus build/hymettus/eco11.def: PASS
    IR SOURCES signoff/hymettus_1_1.toml: PASS
    FLAT func SS setup 19.5 ps hold 21.3 ps
    FLAT func FF setup 255.4 ps hold 6.4 ps
    FLAT shift FF setup 855.6 ps hold 9.2 ps
    CELL COUNTS: 108,582 placed standard cells against the first estimate of about 115,000 (94%), besides 768 spare cells
    HANDOFF SDC PASS: 12 cases
    handoff: 37 files in build/handoff/base
    HANDOFF SDC PASS: 8 cases
    handoff: 37 files in build/handoff/final
    SIGNOFF VERDICTS: PASS

The standard card's layouts came out byte for byte as in release 1.0's run (synthesis netlist,
routed DEF, GDS, netlist, SPEF, LEF and Liberty of each level, compared with that run's build),
and release 1.1's camera and top byte for byte as in the recorded runs above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - camera 1.1
     - merge
     - top 1.1
   * - setup slack at SS, func / shift (ps)
     - +63.9 / +4,637
     - +24.9 / +4,564
     - +38.2 / +621
   * - hold slack at FF / SS (ps)
     - +4.6 / +20.7
     - +6.4 / +21.6
     - +15.6 / +49.6
   * - static IR drop, worst rail
     - 0.32%
     - 0.51%
     - 1.11% VDD, 1.13% VSS
   * - power at TT on the workload (mW)
     - 42.4
     - 35.8
     - 212.2 for the whole block
   * - clock insertion at SS / skew (ps)
     - 161.9 / 24.3
     - 194.5 / 17.4
     - 391.5 / 39.0 (21.3 at the ports)
   * - coverage, lines / branches
     - 99.4% / 98.6%
     - 100% / 100%
     - 99.6% / 99.1%
   * - mutants, all / control
     - 100% / 95%
     - 96.7% / 90%
     - 100% / 100%
   * - frozen against release 1.0: added, removed, resized, moved, nets rerouted
     - 132, 0, 0, 0, 13
     - (same database)
     - 1,040, 436, 0, 0, 3,939
   * - placed cells (spares included), DRC markers, router markers
     - 13,622, 0, 0
     - 31,052, 0, 0
     - 23,810, 0, 0

The top's 1,040 added cells are the 602 cells of the change (570 copied gates and the 32 new
registers), 240 spare cells and 198 buffers of the two repair rounds. Its setup at SS fell from
+84.5 ps at release 1.0 to +38.2 ps, on the copied index logic.

Hand-off SDC
~~~~~~~~~~~~

``make handoff-sdc`` wrote each level's SDC of each mode from the timer on the routed netlist
and read it back in a fresh session, at SS (the hand-off file) and FF. From the release run's
log, the standard card (release 1.1's tree then did the same for its camera and top, 8 cases,
all with a largest difference of 0.0000 ps, and took the merge's files from the base)::

    camera func SS: 487 ports (462 timed, 25 without a timed path), 972 port delays (972 with a reference pin), largest slack difference 0.0001 ps: PASS
    camera shift SS: 487 ports (205 timed, 282 without a timed path), 972 port delays (972 with a reference pin), largest slack difference 0.0000 ps: PASS
    merge func SS: 1526 ports (1441 timed, 85 without a timed path), 3050 port delays (3050 with a reference pin), largest slack difference 0.0000 ps: PASS
    merge shift SS: 1526 ports (1005 timed, 521 without a timed path), 3050 port delays (3050 with a reference pin), largest slack difference 0.0000 ps: PASS
    hymettus func SS: 751 ports (732 timed, 19 without a timed path), 1486 port delays (1486 with a reference pin), largest slack difference 0.0000 ps: PASS
    hymettus shift SS: 751 ports (730 timed, 21 without a timed path), 1486 port delays (1486 with a reference pin), largest slack difference 0.0000 ps: PASS
    HANDOFF SDC PASS: 12 cases

The FF cases passed the same way (largest difference 0.0001 ps). The written files source
nothing and name no path of this machine; the comparison fails otherwise, and
``make handoff-sdc-selftest`` sees it fail on a moved slack, a sourced helper and a delay
without its reference pin. The merge's sessions take about 4 to 5 minutes each, on 1,526 ports.
