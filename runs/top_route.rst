Top level floorplan, tree and routing
=====================================

The top stands on the routed partitions' views (LEF and SS, TT and FF Liberty,
each corner written in a session of its own from an SDC without the clock
port's driving cell). Four cameras and the merge stand in a row 20 um above
the south edge, with 9.94 um channels, in a 466.99 x 235.44 um die. The top
routes on M2 to M7 with its grid on M7 to M9.

Run 1: overflow at the partitions' north edges
----------------------------------------------

At a placement density of 0.55 the global route stopped::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 308% near (337.4, 103.7) um.
    Total          7752342       1153318           14.88%            15 / 15 / 50344
    [ERROR GRT-0232] Routing congestion too high.

Binned by 20 um, the congestion lay in the first 20 um above the partitions
(y 160 to 180 um) over camera 2, camera 3 and the west end of the merge, where
about 450 pins a camera and 1,150 at the merge leave their north edges on M3
and M5 into a band that the placer had filled with the midpoint flops.

Run 2: lower density
--------------------

At a density of 0.30 the global route closed, but the spread placement
stretched the boundary paths and the register links, repair grew the top from
26,000 to 42,600 cells, and detailed routing ran 23 minutes and left 1,089
markers with setup at -106.5 ps::

    g_camera[3]          -106.5  4  u_camera3/row_data[114] -> g_camera[3].u_midpoint.merge_row_data[114]$_DFF_P_/D
    g_register_link[2]   -105.1  2  u_axil_slave.link_request_toggle[2]$_DFF_P_/QN -> g_register_link[2].u_register_link.request_seen$_SDFF_PP0_/D
    ports                 -69.4 196  u_w_slice.out_data[30]$_DFFE_PP_/QN -> m_axi_wdata[13]

The register-link paths cross from ``cfg_clk`` to ``core_clk``. The core tree
waits for the partitions' insertion delay and clocked the top's core flops at
about 390 ps at SS, while the cfg tree reached its flops in about 150 ps.

Run 3: pin escape strips and a balanced cfg tree
------------------------------------------------

* Soft blockages 8 um deep above each partition (4 um below) keep the pin
  escapes clear, and the density is back at 0.55.
* After the tree, ``cfg_clk`` is delayed at its root by a chain of ten
  ``BUFx4`` until its registers' mean arrival meets that of the core
  registers (395.1 against 389.9 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup WNS at global route, before repair (ps)
     - -266.8
     - -235.3
   * - setup WNS after repair at global route (ps)
     - -122.4
     - -52.2
   * - cells
     - 42,609
     - 35,284
   * - detailed route (s)
     - 1,373
     - 57
   * - router markers
     - 1,089
     - 0
   * - setup WNS routed, extracted (ps)
     - -106.5
     - +53.0
   * - hold WNS routed, estimate (ps)
     - 
     - +10.2

The top's boundary flops are clocked at 377.5 ps (SS) and 224.1 ps (FF), the
partitions' insertion delay added to the tree up to their clock pins. The
specification's first figure was 250 ps at SS; the partitions alone take 188
(camera) and 206 ps (merge) against the 150 ps budget.

Picture: ``hymettus_final.png``.

Sign-off of run 3
-----------------

The top was judged whole with ``-j 8`` after both partitions had passed. At
the end of the session these groups had reported:

::

    FAIL  structure    5 of 6 items passed, 51 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_arprot[0], ...
    FAIL  crossings    1 of 2 items passed, 312 s
            fail unlisted/func: 285 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_reset_tree.u_core_sync.u_sync.stage1 (core_clk), ...
    PASS  bench        17 of 17 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 992 s
    PASS  electrical   13 of 13 items passed, 1202 s
    PASS  slack        36 of 36 items passed, 1202 s
    PASS  grid         7 of 7 items passed, 1281 s
    PASS  power        5 of 5 items passed, 1308 s
    PASS  clocks       22 of 22 items passed, 1422 s
    PASS  sdc          22 of 22 items passed, 1422 s

Both failures are configuration: the AXI4-Lite address bits 1:0, prot and
wstrb are ignored by the specification and need an ``[[allow]]`` entry, and
the eight synchronizer and reset crossings need ``[[crossing]]`` entries with
reasons. Routing, DRC, IR drop and the levels check were still
running; their lines are in the run's log.
