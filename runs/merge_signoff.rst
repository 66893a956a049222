Merge sign-off, runs 1 and 2
============================

The merge of run 2 (SLVT tree, a clock buffer for each memory, a buffer on
every port, scan enable buffered) was judged whole with ``-j 4`` in 24
minutes. Every physical and timing check passed.

::

    PASS  slack        36 of 36 items passed, 502 s
    PASS  clocks       10 of 10 items passed, 1331 s
    PASS  drc          3 of 3 items passed, 1302 s
    FAIL  gatesim      0 of 24 items passed, 1305 s
            fail synth/test=workload: fails from seed2, ones: %Error: camera.sv:294: Assertion failed in hymettus_tb.dut.u_camera1: row 980 read before its tag was pushed
    FAIL  structure    4 of 6 items passed, 32 s
            fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": m_axi_awburst[0], ...
            fail unread_input: 73 unread inputs not listed under [[allow]] what = "unread_input": cam0_row_valid, ...
    SIGNOFF FAIL merge (not signed off): 25 passed; failed: gatesim, structure

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +24.9
     - +157.5
     - +221.6
   * - hold slack (ps)
     - +21.6
     - +12.9
     - +6.4
   * - mean clock arrival (ps)
     - 194.5
     - 144.9
     - 118.2

Clock skew 17.4 ps, port skew 9.6 ps, clock slew 25.8 ps, static IR drop
0.51% (limit 0.7%), no router or DRC marker, 245 mm of wire.

Neither failure comes from the layout:

* ``gatesim``: the merge's netlist runs in the top's bench with the rest as
  RTL. From a random start the camera's registered reset is 1 before reset
  has acted, and its assertion at ``camera.sv`` line 294 fires at 1 ns, in
  the first cycle. The camera's run fails the same way on the merge's
  assertion at ``merge_staging.sv`` line 159. The assertions need a qualifier
  that reset has been seen; that is an RTL change.
* ``structure``: the ten constant AXI4 outputs (awid, awsize, awburst,
  awlock) and the 73 unread inputs (row valid, tag bits 63:48, bid,
  test_mode) are by the specification and need ``[[allow]]`` entries. The
  configuration has them since this run.

Run 2
-----

The same layout, rebuilt from the RTL then in the work tree (the netlist came
out unchanged), was judged again with ``-j 8`` in 20 minutes, after the RTL's
assertions learned to wait for reset and the configuration gained its
``[[allow]]`` entries. Every figure repeated run 1's.

::

    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  clocks       10 of 10 items passed, 1179 s
    SIGNOFF PASS merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The setup margin at SS is small (+24.9 ps, in ``u_pick``, the one-cycle pick
with its head advance) and the fast-corner hold margin is +6.4 ps. Flat
timing across the hierarchy was not run.

Run again on the new bench
--------------------------

After the bench gained the check that catches mutant 1 and the assertion gate became one
module (netlist unchanged), the whole run was repeated on commit ``2c62e46`` with the same
layout. It took 23 minutes with ``-j 8``::

    PASS  mutants      2 of 2 items passed, 1167 s
            note: survivor 15 (all): rtl/merge/merge_pick.sv:90: bit 9 of 'head_time[j][31:0] - head_time[i][31:0]' stuck at 1
            note: survivor 92 (control): rtl/merge/merge_head_buffer.sv:60: '~rst_n' stuck at 0 in 'load | ~rst_n'
            note: survivor 103 (control): rtl/merge/merge_head_buffer.sv:60: '~rst_n' stuck at 0 in 'load | ~rst_n'
    SIGNOFF PASS merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutant 15 only changes a bit below the sign bit of a compare that reads the sign alone; the
proof that would set it aside as equivalent ran out of its conflict limit in this run. Mutants
92 and 103 leave head entries uncleared by reset, and no entry is read before it is written.
All three are listed in ``signoff/pending``.
