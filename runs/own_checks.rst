Own checks and CI
=================

The project's own checks cover what the sign-off command does not measure: the floorplan
and scan targets, a scan shift through every chain, a four-state reset check, and the
equivalence of the camera's placed netlist to its RTL. Each was run once on a bad input and
failed there, as below. The inputs are kept under ``tests/cases/checks/``.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input and command
     - What it printed
   * - four-state reset
     - ``make xcheck-camera-rtl XCHECK_REPLACE=tests/cases/checks/xcheck/camera_registers.sv``
       (the interrupt flop without its reset)
     - ``cycle 0 after reset: interrupt is x`` and ``XCHECK FAIL camera: 2 unknown control
       output samples``
   * - scan structure
     - ``make scan-check-camera SCAN_DEF=tests/cases/checks/scan/camera_broken_chain.def``
     - ``FAIL chain 2 broken: net chain2_link after 1 flops reaches no scan input nor scan_out``
   * - scan structure
     - ``make scan-check-camera SCAN_DEF=tests/cases/checks/scan/camera_unchained_flop.def``
       (``extra_flop`` on the clock and scan enable, its scan input tied low)
     - ``FAIL 1 scan flops on no chain (extra_flop)``
   * - scan shift
     - ``make scan-check-camera SCAN_DEF=tests/cases/checks/scan/camera_scan_enable_low.def``
       (structure intact, scan enable held low)
     - ``chain 4: output differs from the input delayed by 2 cycles, first at cycle 2`` and
       ``FAIL shift simulation``
   * - floorplan targets
     - ``make floorplan-check-camera FLOORPLAN_DEF=tests/cases/checks/floorplan/camera_place.def``
     - ``FAIL keep-outs``, ``FAIL pin sides ... (link_tvalid north)``, ``FAIL macro
       orientation``, ``FAIL utilization``
   * - equivalence
     - the camera's placed netlist against
       ``tests/cases/checks/equivalence/camera_registers.sv`` (interrupt AND turned into OR)
     - ``Verdict: NOT-EQUIVALENT (exit 1)`` and ``EQUIVALENCE camera: FAIL (exit 1)``

A real miss found by CI
-----------------------

The first clean CI run (a fresh clone, empty build folder) took 8 min 49 s and failed only
the scan check of the top::

    FAIL chain 39 ends on the synchronizer first stage u_encoder.u_index_sync.stage1$_DFF_P_
    SCAN CHECK hymettus build/hymettus/place.def: FAIL

The stitching kept chains off synchronizer first stages by matching ``*u_sync*stage1*``,
which missed the encoder's synchronizers. The match is now ``*_sync.stage1*``; the top's
scan check then passed (42 chains, longest 757 flops, 39,023 bits shifted), and the
partitions' routed layouts came out byte for byte as before.

The same run placed all three levels, proved the camera's placed netlist equal to its RTL
in about 3 s, passed lock, design, bench, coverage and mutants at all three levels (the
three side by side, about 4.5 min), and passed the early sign-off runs of all three levels
(constraints, exceptions, taps). It also showed that the flow is repeatable: the camera's and
the merge's final DEF in the clean build have the same SHA-256 as the ones that were signed
off.


Spare cells of release 1.1
--------------------------

Release 1.1 adds groups of spare cells to the camera and the top (section Release 1.1 of the
specification). Each group holds one scan flop, ``spare_NN_flop_0``, whose clock, data, scan
input and scan enable are tied low by the group's tie cell, so it is on no chain and off the
clock tree. Before the change both checks failed on the release 1.1 layouts for that reason
alone::

    FAIL 11 scan flops on no chain (spare_00_flop_0, spare_01_flop_0, spare_02_flop_0)
    FAIL scan chains: 6 chains, longest 589 flops (at most 909), 3529 of 3540 scan flops chained, 0 flops without scan

The scan check and the floorplan check now leave unchained flops named ``spare_*`` out and
report how many they left out. Any other unchained flop still fails. The scan check also fails
a spare flop whose clock traces back to a clock port, because such a flop toggles in shift
with no chain to observe it. The cell counts give the spare cells a column of their own, and
the placed figure excludes them, so it stays comparable with release 1.0.

In the release tree the camera's and the top's routed stage is ``eco11``. The top's scan check
therefore takes each partition's DEF from ``checks.mk`` (``--partition-def camera=DEF``, once
per partition, the same DEFs as before in the base), ``REVISION=release_1_1`` takes the final
revision's utilization targets and ``signoff/hymettus_1_1.toml`` for the IR sources, and the
cell counts take ``--stage camera=eco11 --stage hymettus=eco11``.

Two camera cases were added, written by the case generator like the others:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Command
     - What it printed
   * - ``spare_00_flop_0`` off every chain, its clock and inputs on ``spare_00_tie``
     - ``make scan-check-camera SCAN_DEF=tests/cases/checks/scan/camera_spare_flop.def``
     - ``1 spare flops off the chains by design: spare cells``, ``SCAN SHIFT PASS: 204 bits
       checked over 36 cycles`` and ``SCAN CHECK camera ...: PASS``
   * - ``extra_flop`` on the clock and scan enable, on no chain
     - ``make scan-check-camera SCAN_DEF=tests/cases/checks/scan/camera_unchained_flop.def``
     - ``FAIL 1 scan flops on no chain (extra_flop)``, ``SCAN SHIFT PASS: 204 bits checked
       over 36 cycles`` and ``SCAN CHECK camera ...: FAIL`` (exit status 1)

The floorplan check on the same two DEFs passes its scan chains line for the spare flop
(``12 of 13 scan flops chained and 1 spare flops off the chains by design``) and fails it for
``extra_flop`` (``12 of 13 scan flops chained``). Both DEFs fail that check's other targets,
as they have no memories and not the camera's outline. A copy of the first case with the
spare flop's clock moved to ``core_clk`` failed with ``FAIL 1 spare flops on a clock
(spare_00_flop_0)``. That copy is not kept.

On the base's routed layouts (``CHECK_AT=routed``) the scan check and the floorplan check
print exactly what they printed before the change, and the cell counts the same figures with
a column of zero spares. So does the top's scan check on the placed layouts. On a trial build
of release 1.1's layouts, run with the release tree's DEFs on the command line, all of them
pass:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base, routed
     - Release 1.1 trial, routed
   * - scan, camera
     - 6 chains, 3,671 bits shifted, PASS
     - 6 chains, 11 spare flops off the chains, 3,731 bits shifted, PASS
   * - scan, merge
     - 12 chains, 9,474 bits shifted, PASS
     - the base's merge, same figures, PASS
   * - scan, top
     - 42 chains, longest 757 flops, 38,907 bits shifted, PASS
     - 42 chains through ``eco11.def`` of the camera, 20 spare flops off the chains, 38,635
       bits shifted, PASS
   * - floorplan, camera
     - 3,469 of 3,469 flops chained, utilization 49.5% (at most 50%), PASS
     - 3,529 of 3,540 flops chained and 11 spares, utilization 53.5% (at most 54%), PASS
   * - floorplan, top
     - 3,071 of 3,071 flops chained, PASS
     - 3,103 of 3,123 flops chained and 20 spares, PASS
   * - cell counts
     - 103,724 placed, 0 spares
     - 108,582 placed, 768 spares (4 x 132 + 240)

The top's own chains gain the 32 flops of ``u_encoder.index_count`` (3,071 to 3,103 chained).
The trial's camera has 13,490 placed cells without its spares, as many as release 1.0's final
revision, and its top 23,570 against 23,206. The IR source check of ``REVISION=release_1_1``
was not run, because ``signoff/hymettus_1_1.toml`` does not exist yet. Only its command
line was checked (``make -n``).

Release 1.2
-----------

Release 1.2's top uses spare cells, and its flop ``spare_16_flop_0`` is clocked by a branch of
``cfg_clk`` and stays off the chains, which the spare rule above would fail. The scan check
takes ``--used-spares FILE``, the list that the metal-only change's stage writes
(``eco12_used_spares.txt``): each listed flop is printed apart by name, with the reason
"functional flop of a metal-only change, unscanned", and may be clocked. Unused spares are
still exempt and must still be off the clock, any other unchained flop still fails, and a
listed name that is no spare cell of the layout fails. ``make checks-selftest`` runs twelve
cases, the four of release 1.1 and eight new ones, each with its expected exit status and line
(3 s):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Case
     - Exit
     - Line
   * - used spare flop, clocked, unchained, listed
     - 0
     - ``spare_00_flop_0 off the chains on core_clk: functional flop of a metal-only change, unscanned``
   * - the same DEF without the list
     - 1
     - ``FAIL 1 spare flops on a clock (spare_00_flop_0)``
   * - an unchained non-spare flop beside a listed spare
     - 1
     - ``FAIL 1 scan flops on no chain (extra_flop)``
   * - a list naming a cell that is not in the layout
     - 1
     - ``no cell of the layout (spare_01_flop_0)``
   * - cell counts with a list of used spares
     - 0
     - ``total 10 3 7`` (cells, used, left)
   * - cell counts with a name that is no spare
     - 1
     - ``no spare cell of hymettus at eco12 (spare_02_flop_0)``
   * - release 1.1's committed configurations against the lists they came from
     - 0
     - ``RELEASE CONFIGS PASS``
   * - the same with one removed cell more in the list
     - 1
     - the diff, with ``extra_removed_cell``

``make metal-eco-selftest`` runs in release 1.2's checks on the build: the change's plan as
mapped passes, and it fails with its reason on a decode of byte 0x0c in place of ENC_CTRL's,
on a level net that is not the index gate's and on a load net in place of the hold net; the
splice fails on a change net that the routes lack.

On release 1.2's layouts (``REVISION=release_1_2``, a run of ``make release12-checks``'s
targets on the build of ``2ca07ee``'s flow, 11 min) every check passed: the top's scan check
printed ``spare_16_flop_0 off the chains on cfg_clk: functional flop of a metal-only change,
unscanned`` and shifted 38,635 bits through 42 chains, the floorplan checks passed with the
frozen pin files, four-state reset passed at every level, SLVT 9.3% at the top, the IR sources
of ``signoff/hymettus_1_2.toml`` matched its straps, and flat timing gave func SS setup
+19.5 ps, func FF hold +6.4 ps and shift FF hold +9.2 ps. The cell counts listed 14 spare
cells used in groups 15 and 16 and 226 left of the top's 240.
