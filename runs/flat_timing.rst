Flat timing across the levels
=============================

Sign-off times the top on the partitions' Liberty views, so paths that cross a partition
boundary are timed against the views' arcs and not against the partitions' own wires. The
flat run (``make flat-timing``) reads the top's final netlist with the camera netlist under
each of ``u_camera0`` to ``u_camera3`` and the merge under ``u_merge``, each with its own
extracted SPEF, and times every mode at SS and FF with the top's constraints and propagated
clocks. It reads the same dated Liberty files as the flow. The check fails on a negative
slack, and it was seen to fail on a real miss (below).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Layout 4 setup / hold (ps)
     - Layout 9 setup / hold (ps)
   * - func, SS
     - +19.5 / +16.4
     - +19.5 / +21.3
   * - func, FF
     - +279.5 / **-1.1**
     - +240.4 / +6.4
   * - shift, SS
     - +769.3 / +22.6
     - +766.7 / +29.7
   * - shift, FF
     - +861.0 / +4.1
     - +861.5 / +9.2

Layout 4 is that of commit ``db555a3``, layout 9 that of commit ``80c5100`` (the partitions
are the same in both). On layout 9 the worst setup path lies inside the merge's pick, as in
the merge alone (+24.9 ps there), and the worst hold paths lie inside the merge
(``u_address`` at FF in func mode, ``u_pick`` in shift mode).

On layout 4 the one miss was a hold path of the top itself::

    Startpoint: m_axi_awready (input port clocked by core_clk)
    Endpoint: u_aw_slice.out_valid$_SDFFE_PP0P_
      -1.1   slack (VIOLATED)

The input delay counts from the mean clock arrival at the port registers, and flat the AW
slice flop sat 43 ps later than that mean at FF. On layout 5 the same run missed setup by
0.6 ps from camera 2 into its midpoint, a path that the top alone timed at +19.3 ps. The
top's ECO stage, with a 30 ps setup and a 12 ps hold margin over the views, closed both
(``top_eco_and_bumps.rst``).
