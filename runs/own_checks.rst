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
