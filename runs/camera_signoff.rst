Camera sign-off, runs 1 to 3
============================

The camera was judged whole three times on the same outline (71.71 x 144.72
um). Physical checks (placement, grid, routing, LVS, DRC, IR drop) passed in
every run.

Run 1
-----

LVT tree with each memory hung on the nearest register leaf net.

::

    FAIL  clocks       8 of 10 items passed, 141 s
            fail slew/func/TT: 70.697 ps (at most 60), host_time_q[0]$_DFF_P_/CLK; 130 of 3439 pins over
    FAIL  electrical   10 of 13 items passed, 55 s
            fail slew/func/SS: 18 pins over; worst reg_addr_q[8]$_DFF_P_/SE 0.3803 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: link_tlast, link_tuser, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for camera: run once with --record, and commit it

Diagnosis and fix:

* The leaf buffers that took a memory clock pin drove it beside their
  registers, which slowed them and broke the 60 ps limit at TT. Each memory
  now has a buffer of its own, fed from the net above the nearest leaf, and
  the tree is built with ``-max_sink_slew 60`` of SLVT buffers.
* ``scan_en`` reaches all 3,439 scan flops but had no buffer tree, because
  the functional case analysis holds it constant during repair. The
  placement stage now lifts the test pins' case analysis while it repairs.
* Ports without a cell of their own: the placement stage runs
  ``buffer_ports`` on inputs and outputs. These buffers also add the first
  picoseconds that the 0 ps minimum input delay asks for.
* Later runs use ``--record``.

An intermediate layout with the SLVT tree but the memories still on leaf nets
was judged with ``--only clocks,electrical,slack``: electrical passed, but the
clock slew rose to 129.5 ps (``encoder_count_q[8]``) and the port skew to 57.9
ps (limit 47.2), which led to the memory buffers.

Run 2
-----

::

    PASS  slack        36 of 36 items passed, 52 s
    PASS  clocks       10 of 10 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 50 s
    FAIL  structure    5 of 6 items passed, 29 s
            fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": link_tkeep[0], ...
    FAIL  gatesim      0 of 24 items passed, 297 s
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: merge_staging.sv:159: Assertion failed ...
    SIGNOFF FAIL camera (not signed off): 25 passed; failed: gatesim, structure

Setup slack +105.2 ps and hold slack +7.2 ps, 42.3 mW, cell area 2,050 um2.
The gate simulation runs the camera's netlist inside the top's bench with the
rest as RTL, and fails on the merge's staging assertion from a random start,
as ``merge_signoff.rst`` describes. The unread inputs (``link_tkeep``,
``reg_wdata[31:14]``, ``test_mode``) are by the specification.

Run 3
-----

The same flow on the camera RTL then in the work tree (3,440 flops, one
more), after the configuration gained its ``[[allow]]`` entry.

::

    PASS  slack        36 of 36 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 753 s
    PASS  drc          3 of 3 items passed, 745 s
    SIGNOFF PASS camera: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +122.5
     - +239.1
     - +293.8
   * - hold slack (ps)
     - +17.6
     - +11.5
     - +3.7
   * - mean clock arrival (ps)
     - 178.0
     - 131.4
     - 106.5

Clock skew 24.6 ps, port skew 10.4 ps, clock slew 26.6 ps, static IR drop
0.36% (limit 0.7%), 42.3 mW (39.9 mW of it the eight memories at 2 mW
each and their clocks), 117.5 mm of wire, no router or DRC marker. The gate
simulation passed once the RTL's assertions waited for reset.

The fast-corner hold margin is thin (3.7 ps against the 5 ps that repair
kept on the router's own extraction). Flat timing across the hierarchy was
not run; the closing notes found hold inside a block 4 to 6 ps worse there.

Run again on the new bench
--------------------------

After the bench gained the checks that catch mutants 7, 104, 105 and 108 and the assertion
gate became one module (commits ``cab7b7f`` and ``331f982``, netlist unchanged), the whole run
was repeated on commit ``2c62e46`` with the same layout. It took 8.5 minutes with ``-j 8``::

    PASS  mutants      2 of 2 items passed, 504 s
            note: survivor 93 (control): rtl/camera/camera_registers.sv:131: u_registers.g_counter[5].count_high[12] stuck at 0
    SIGNOFF PASS camera: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants: 30 of 30 and 19 of 20 caught. Mutant 93 needs 2^28 short lines, which is listed in
``signoff/pending``.
