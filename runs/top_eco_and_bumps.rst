Top: timing ECO round and bump feed points
==========================================

Two things kept the top from hand-off after layout 5. Flat timing across the levels missed,
and the IR check fed the top over its whole M9 straps instead of at the planned bumps.

Flat timing against the views
-----------------------------

On layout 5 the top alone passed sign-off's slack check at +19.3 ps, but flat timing
(``make flat-timing``) read -0.6 ps on the same worst path, camera 2's tag data into its
midpoint register::

    Startpoint: u_camera2/u_tag_queue.tag_data[115]$_SDFF_PP0_
    Endpoint: g_camera[2].u_midpoint.merge_tag_data[115]$_DFF_P_
     407.8  407.8   clock network delay (propagated)
      -0.6   slack (VIOLATED)

The camera's Liberty view times its outputs about 12 ps earlier than its own wires do, and
the capture clock differs by another 8 ps. The route stage already repairs on global-route
estimates, which read 56 ps worse than extraction, so a larger margin there does not help.
We added a scripted ECO stage on the routed top (``flow/hymettus/eco.tcl``): one repair
round on the router's extraction at SS and FF with a setup margin of 30 ps and a hold margin
of 12 ps, new and resized cells legalized around locked ones, and only the nets whose pins
changed or moved routed again. GDS, netlist, SPEF and sign-off now read this stage.

.. list-table::
   :header-rows: 1

   * - Top layout
     - ECO cells
     - Router markers
     - Sign-off setup / hold (ps)
     - Flat func SS setup (ps)
     - Flat func FF hold (ps)
   * - 5, commit ``68cb182``
     - none
     - 0
     - +19.3 / +1.3
     - -0.6
     - +1.8
   * - 6, commit ``b76951e``
     - 431 (63 setup buffers, 368 hold buffers)
     - 0
     - +59.7 / +16.9
     - +19.5
     - +6.4
   * - 7, commit ``2c62e46``
     - 373 hold buffers, 38 resized
     - 0
     - not judged alone (whole run below)
     - +19.5
     - +6.4
   * - 8, commit ``3722d30``
     - 504 (131 from slew repair)
     - 15 to 32 left
     - +42.3 / +17.1
     - not run
     - not run
   * - 9, commit ``80c5100``
     - 386
     - 0
     - +54.4 / +16.9
     - +19.5
     - +6.4

On layouts 6, 7 and 9 the worst flat setup path lies inside the merge's pick (+19.5 ps, +24.9
ps in the merge alone), and the worst flat hold path inside the merge (+6.4 ps at FF, func).
The flat script first read two versions of one FF library of the kit; it now reads the same
dated Liberty files as the flow, and the figures did not change.

Bump feed points
----------------

``scripts/bump_sources.py`` writes the sign-off configuration's power sources from the
routed top's M9 straps: supply and ground bumps each on a 50 um array, the ground array
offset by half a pitch, with feed points every 4 um along the strap of the bump's net under
its 16 um pad.

.. list-table::
   :header-rows: 1

   * - Top layout
     - M8 and M9 straps
     - Fed at
     - VDD drop
     - VSS drop
   * - 5
     - 1.6 um, 25 um pitch
     - 19 M9 pin shapes (whole straps)
     - 2.23%
     -
   * - 6
     - 1.6 um, 25 um pitch
     - 25 and 25 bumps, checkerboard
     - 4.53%
     - 7.86%
   * - 6
     - 1.6 um, 25 um pitch
     - 50 and 36 bumps
     - 3.51%
     - 5.34%
   * - 7
     - 2.0 um, 12.5 um pitch
     - 50 and 36 bumps
     - 2.29%
     - 2.22%
   * - 9
     - 2.0 um, 12.5 um pitch
     - 50 and 36 bumps
     - 2.29%
     - 2.22%

The currents showed the M9 straps next to each bump carrying 13 to 15 mA, so the lateral
resistance of M8 and M9 set the drop. Both layers carry only the supplies, so layout 7 puts
their straps at the layers' largest width (2.0 um) on half the pitch. The drop now meets the
2.3% limit with 0.01% to spare on VDD. The worst point on both rails is the centre of a
camera, where the partition's current is taken in.

Slew after detailed routing
---------------------------

The whole sign-off run on layout 7 passed 28 checks, DRC and IR among them, and failed only
``electrical``: 26 pins over the 0.32 ns slew limit at SS, worst 0.331 ns, all on the
scan-enable tree into the midpoint registers of cameras 1 and 2::

    fail slew/func/SS: 26 pins over; worst rebuffer162/A 0.3312 ns (at most 0.32)

Layout 8 repaired slew and capacitance inside the ECO round. That added 131 buffers next to
the corner of camera 3 and the merge, and the incremental route there did not close: 32
markers, then 24 and 15 after two rounds of rerouting the nets with markers, and 24 shorts in
the extraction. Layout 8 was dropped. The misses come from global-route wires reading slews
low, so layout 9 repairs slew at global route with a 25% margin at the top (10% before, kept
at the partitions) and leaves the ECO round to timing alone. Its route and ECO are clean, and
``electrical`` and ``slack`` pass alone (setup +54.4 ps, hold +16.9 ps).

Whole run on layout 9
---------------------

The whole sign-off run on layout 9 (commit ``80c5100``, ``-j 8``, 65 minutes, after the
camera's and the merge's whole runs of the same bench and RTL) passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 291 s
    PASS  crossings    8 of 8 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  lvs          7 of 7 items passed, 1247 s
    PASS  power        5 of 5 items passed, 1424 s
    PASS  parasitics   3 of 3 items passed, 1482 s
    PASS  electrical   13 of 13 items passed, 1482 s
    PASS  slack        36 of 36 items passed, 1482 s
    PASS  corners      11 of 11 items passed, 1482 s
    PASS  placement    4 of 4 items passed, 1491 s
    PASS  clocks       22 of 22 items passed, 1851 s
    PASS  constrained  19 of 19 items passed, 1851 s
    PASS  exceptions   3 of 3 items passed, 1851 s
    PASS  sdc          22 of 22 items passed, 1852 s
    PASS  grid         7 of 7 items passed, 1928 s
    PASS  macros       11 of 11 items passed, 2074 s
    PASS  ir           2 of 2 items passed, 2542 s
    PASS  routing      6 of 6 items passed, 3001 s
    PASS  drc          3 of 3 items passed, 3879 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.c
    SIGNOFF PASS hymettus: 29 passed; not applicable: frozen, an

Its figures: setup +54.4 ps at SS (``m_axi_wready`` into the W slice), hold +16.9 ps at FF,
IR drop 2.289% on VDD and 2.221% on VSS at the centre of camera 3, 211.6 mW on the workload at
TT (205.1 mW of it in the partitions' own runs), DRC with no marker outside the 15 rules that
stock blocks break too, and core_clk's port registers within 33.5 ps of their mean arrival of
375 ps.
