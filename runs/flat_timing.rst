Flat timing across the levels
=============================

Sign-off times the top on the partitions' Liberty views, so paths that cross a partition
boundary are timed against the views' arcs and not against the partitions' own wires. The
flat run (``make flat-timing``) reads the top's final netlist with the camera netlist under
each of ``u_camera0`` to ``u_camera3`` and the merge under ``u_merge``, each with its own
extracted SPEF, and times every mode at SS and FF with the top's constraints and propagated
clocks. It ran on the layouts of commit ``db555a3``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +19.5
     - +16.4
   * - func, FF
     - +279.5
     - **-1.1**
   * - shift, SS
     - +769.3
     - +22.6
   * - shift, FF
     - +861.0
     - +4.1

The worst setup path is inside the merge's pick, as in the merge alone (+24.9 ps there),
5.4 ps worse flat. The one miss is a hold path of the top itself::

    Startpoint: m_axi_awready (input port clocked by core_clk)
    Endpoint: u_aw_slice.out_valid$_SDFFE_PP0P_
     210.7  210.7   clock network delay (propagated)      input external delay at the mean arrival
     266.0   data arrival time
     253.8  253.8   clock network delay (propagated)      capture flop
     267.1   data required time
      -1.1   slack (VIOLATED)

The input delay counts from the mean clock arrival at the port registers. Flat, the
partitions' registers and the top's share one tree, and the AW slice flop sits 43 ps later
than that mean at FF, which leaves 1.1 ps short of the 8 ps hold uncertainty plus the flop's
hold time. The fix is a hold buffer on that input by ECO on the routed top; it is listed in
``signoff/pending`` until then. The check fails on this real miss, so it has been seen to fail.
