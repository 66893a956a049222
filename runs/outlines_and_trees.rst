Partition outlines, clock trees and routing
===========================================

The camera and merge were taken from the resynthesized netlists (twelve merge
chains, merge fixes) through a new floorplan, clock tree, routing and GDS.
Each row below is one run of floorplan to final database; figures are at the
slow corner on the router's extraction unless marked.

Outline
-------

The floorplan now opens the netlist, swaps the scan flops, and places a trial
on the narrowest legal outline (three memory columns, 9 um channels). The
trial's placed and repaired area plus the allowance sets the core area at the
target utilization, and the floorplan is then laid out again at that size.

::

    cell area: placed and repaired 1905, tree 50 (3447 sinks), hold 118 (136 memory nets, 195 inputs), layout 2073 um2
    camera outline: die 71.71 x 144.72 um, core 69.55 x 142.56 um, channels 9.70 um, free area 4297 um2
    cell area: placed and repaired 5242, tree 132 (9084 sinks), hold 449 (286 memory nets, 1105 inputs), layout 5823 um2
    merge outline: die 120.10 x 144.72 um, core 117.94 x 142.56 um, channel 84.50 um, free area 12600 um2

.. list-table::
   :header-rows: 1

   * - Level
     - Die before (um)
     - Die after (um)
     - Utilization before (placed)
     - Utilization after (routed)
   * - camera
     - 78.62 x 157.68
     - 71.71 x 144.72
     - 30.5%
     - 48.9% (49.1% after the RTL change)
   * - merge
     - 108.43 x 157.68
     - 120.10 x 144.72
     - 42.6%
     - 45.3%

The merge grew wider: its logic is twice the plan's estimate and its hold
buffers on the 1,105 inputs are counted now.

Clock tree
----------

The memories' clock pins are taken off the clock before the tree is built and
joined to it afterwards. The runs that decided how:

.. list-table::
   :header-rows: 1

   * - Run
     - Camera insertion SS / FF (ps)
     - Camera hold buffers (tree, global route)
     - Merge hold buffers (tree, global route)
     - Result
   * - RVT tree, memory on the nearest leaf net (a gated one)
     - 301 / 156
     - 1,791, not run
     - not run
     - memories clocked through a packer clock gate, which changes the function
   * - LVT tree, memory on the nearest ungated leaf net
     - 247 / 139
     - 1,080, 552
     - 3,966, not run
     - first routed and signed-off camera; clock slew 70.7 ps at TT (limit 60)
   * - SLVT tree, -max_sink_slew 60, memory on the leaf net
     - 188 / 112
     - not counted
     - not counted
     - clock slew 129 ps at TT, port skew 57.9 ps (limit 47.2)
   * - SLVT tree, each memory on a buffer of its own beside the leaf
     - 188 / 111
     - 947, 574
     - 1,990, 694
     - clocks, slack and electrical pass at sign-off

The leaf net diagnosis came from the path to ``encoder_count_q[8]``, whose leaf
buffer drove a memory clock pin besides its registers::

    11   63.89  183.45   82.28 1157.63 ^ clkbuf_leaf_38_core_clk/Y (BUFx4_ASAP7_75t_SL)
                184.92    9.33 1166.96 ^ encoder_count_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Each memory now gets a ``BUFx6f`` fed from the net that feeds the nearest
register leaf buffer, so it is clocked with the registers around it and loads
no leaf. Hanging the memories one or two levels higher was tried and left
more memory pins short of hold (177 to 288) with setup down to -11.8 ps.

Hold buffers remain high because the partition inputs keep a minimum delay of
0. The specification's boundary budget gives only the maximum shares, and the
sign-off port entries (``input_ns = [0.0, ...]``) require ``-min`` of at most 0,
so a positive minimum would fail the ``sdc`` check. The top's boundary flops
are clocked at the partitions' arrival and have a clock-to-output of about
30 ps at FF, so a minimum of 20 ps would be safe once the configuration allows
it.

Routing
-------

* Reopened stages read the SDC without ``::clock_tree_built``, so the port
  budgets lost the tree's latency: the first camera global route read -129.4
  ps (``reg_rdata[27]``, clock network delay 0.0 at capture) and repair added
  2,056 cells. The stage loader now sets it for every stage after the tree.
  Global route then read +37.9 ps.
* Abutted memories left 7 router markers at their ends (M4 spacing and a
  short to VSS at the neighbour's edge). Memories now stand 2.16 um apart.
* The merge's columns started 1.08 um from the die edge, off the M4 grid, and
  detailed routing stopped with DRT-0073 on 834 pins. The columns start on a
  2.16 um step now.
* Filler placement needs fillers of all three flavors (DPL-0050).

After these, global routing left no overflow on real capacity (GRT-9010
reports only adjusted capacity) and detailed routing ended with no marker on
both partitions, in 2 and 5 seconds.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at global route
     - Setup WNS routed
     - Hold (estimate)
     - DRC
     - Cells
   * - camera
     - +80.4
     - +98.9
     - +4.7
     - 0
     - 13,521
   * - merge
     - +19.7
     - +18.4
     - +5.4
     - 0
     - 32,924

Pictures: ``camera_final.png``, ``merge_final.png``.
