Runs
====

Every run of the layout flow that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C): setup from the router's extraction for routed
runs and from placement estimates otherwise, hold as the worse of SS and FF.
Sign-off figures, where a run was judged, are in the last column. The flow
scripts of the runs after the trials were not yet committed; the commit is
the checkout they ran on. Utilization is the specification's: cells and taps
over the core less the macros, fill left out.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 7 7 7 6 7 7 6 14 30

   * - Level
     - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Util.
     - Date, commit
     - Record, sign-off
   * - camera
     - trial
     - placed
     - +128.3
     - 0
     - 
     - 0
     - 
     - 1,912.5
     - 30.5%
     - 12-25, before 2a86038
     - ``trial_placement.rst``
   * - merge
     - trial
     - placed
     - +14.9
     - 0
     - 
     - 0
     - 
     - 5,239.9
     - 42.6%
     - 12-25, before 2a86038
     - ``trial_placement.rst``
   * - hymettus
     - trial
     - placed
     - +79.7
     - 0
     - 
     - 0
     - 
     - 2,519.4
     - 5.2%
     - 12-25, before 2a86038
     - ``trial_placement.rst``
   * - camera
     - 1, LVT tree, memory on leaf net
     - GDS
     - +120.7
     - 0
     - +8.0
     - 0
     - 0
     - 2,101.7
     - 48.9%
     - 12-25, 2a86038
     - ``camera_signoff.rst``; FAIL: clocks, electrical, gatesim, structure, record; setup +126.5, hold +8.0
   * - merge
     - 1, LVT tree, memory on leaf net
     - routed
     - +16.3
     - 0
     - -0.1 (estimate)
     - 0
     - 0
     - 5,790.8
     - 46.0%
     - 12-25, 2a86038
     - ``outlines_and_trees.rst``; not judged
   * - camera
     - 2, SLVT tree, memory buffers, port buffers
     - GDS
     - +98.9
     - 0
     - +7.2
     - 0
     - 0
     - 2,103.2
     - 48.9%
     - 12-25, 9de4169
     - ``camera_signoff.rst``; FAIL: gatesim, structure; setup +105.2, hold +7.2
   * - merge
     - 2, as camera 2
     - GDS
     - +18.4
     - 0
     - +6.4
     - 0
     - 0
     - 5,711.8
     - 45.3%
     - 12-25, 9de4169
     - ``merge_signoff.rst``; FAIL: gatesim, structure; setup +24.9, hold +6.4; rebuilt at 647e21c with the same layout: PASS
   * - camera
     - 3, new camera RTL in the work tree
     - GDS
     - +101.7
     - 0
     - +3.7
     - 0
     - 0
     - 2,109.9
     - 49.1%
     - 12-25, 647e21c
     - ``camera_signoff.rst``; PASS; setup +122.5, hold +3.7
   * - hymettus
     - 1, density 0.55
     - global route
     - 
     - 
     - 
     - 50,344
     - 
     - 2,521.8
     - 5.1%
     - 12-25, 9de4169
     - ``top_route.rst``; GRT-0232
   * - hymettus
     - 2, density 0.30
     - routed
     - -106.5
     - -10,922.8
     - 
     - not kept
     - 1,089
     - 3,949.3
     - 8.0%
     - 12-25, 9de4169
     - ``top_route.rst``; not judged
   * - hymettus
     - 3, pin escape strips, balanced cfg tree
     - GDS
     - +53.0
     - 0
     - +10.2 (estimate)
     - 0
     - 0
     - 3,260.4
     - 6.6%
     - 12-25, 647e21c
     - ``top_route.rst``; FAIL so far: structure, crossings (configuration)
   * - hymettus
     - 4, chains kept off every synchronizer
     - GDS
     - +73.7 (sign-off)
     - 0
     - +7.3 at FF (sign-off)
     - 0
     - 0 router markers; DRC not reported
     - 3,414.1
     - 6.9%
     - 12-25, db555a3
     - ``top_signoff.rst``; run 2 passed every check that reported before the commit
   * - all levels
     - flat timing
     - GDS
     - +19.5
     - 0
     - -1.1 at FF
     - 
     - 
     - 
     - 
     - 12-25, db555a3
     - ``flat_timing.rst``; listed in ``signoff/pending``
   * - hymettus
     - 5, cut pitch on the M2 to M7 supply vias
     - GDS
     - +19.3 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - not reported
     - 3,419.7
     - 6.9%
     - 12-25, 68cb182
     - ``top_layout5.rst``; slack passed alone, drc not finished
   * - hymettus
     - 6, timing ECO round on extracted wires
     - GDS
     - +59.7 (sign-off)
     - 0
     - +16.9 (sign-off)
     - 0
     - 0 router markers
     - 3,457.0
     - 7.0%
     - 12-26, b76951e
     - ``top_eco_and_bumps.rst``; slack passed alone, ir failed when fed at bumps
   * - hymettus
     - 7, 2.0 um M8 and M9 straps on a 12.5 um pitch
     - GDS
     - +44.4 (sign-off)
     - 0
     - +17.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,425.7
     - 6.9%
     - 12-26, 2c62e46
     - ``top_eco_and_bumps.rst``; whole run: 28 passed, electrical failed (slew)
   * - hymettus
     - 8, slew repair in the ECO round
     - GDS
     - +42.3 (sign-off)
     - 0
     - +17.1 (sign-off)
     - 0
     - 15 router markers
     - 3,432.5
     - 6.9%
     - 12-26, 3722d30
     - ``top_eco_and_bumps.rst``; dropped
   * - all levels
     - flat timing, layout 9
     - routed
     - +19.5
     - 0
     - +6.4 at FF
     - 
     - 
     - 
     - 
     - 12-26, 80c5100
     - ``flat_timing.rst``; passes
   * - hymettus
     - 9, slew margin 25% at global route, ECO for timing only
     - GDS
     - +54.4 (sign-off)
     - 0
     - +16.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,154.4
     - 6.4%
     - 12-26, 80c5100
     - ``top_eco_and_bumps.rst``; whole run SIGNOFF PASS
   * - camera, merge
     - whole runs again on the new bench and RTL
     - GDS
     - +122.5 / +24.9 (sign-off)
     - 0
     - +3.7 / +6.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,056.3 / 5,657.2
     - 49.1% / 45.3%
     - 12-26, 2c62e46
     - ``camera_signoff.rst``, ``merge_signoff.rst``; SIGNOFF PASS each
   * - all levels
     - rebuilt from the frozen outline and pin files, layouts of ``0d396c9``
     - GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 12-26, a969dfd
     - ``base_closure.rst``; every DEF, GDS, netlist and SPEF byte for byte the same
   * - hymettus
     - grid trial: M7 at 5.4 um, M8 and M9 at 6.25 um, camera unchanged
     - GDS
     - +34.6
     - 0
     - 
     - 0
     - 0
     - 
     - 6.9%
     - 12-26, 0d396c9 with the grid
     - ``base_closure.rst``; sign-off ir alone: 1.10% VDD, 1.13% VSS
   * - camera
     - 2, window settings taken whole (F5)
     - GDS
     - +85.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,073.6
     - 49.5%
     - 12-26, d7561be
     - ``base_closure.rst``; clean run SIGNOFF PASS
   * - hymettus
     - 10, the new grid on camera 2
     - GDS
     - +45.6 (sign-off)
     - 0
     - +16.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,171.5
     - 7.0%
     - 12-26, d7561be
     - ``base_closure.rst``; clean run SIGNOFF PASS, IR 1.10% / 1.13%
   * - camera (final)
     - 1, second window and binning in the frozen outline
     - GDS
     - +56.8
     - 0
     - 
     - 0
     - 0
     - 
     - 51.4%
     - 12-26, d7561be
     - ``base_closure.rst``; whole run: 27 passed, slack failed (hold at FF -2.4 ps)
   * - hymettus (final)
     - 1, on the final camera's views
     - ECO
     - +60.2
     - 0
     - 
     - 0
     - 43 router markers
     - 3,352.5
     - 6.8%
     - 12-26, d7561be
     - ``base_closure.rst``; does not route clean
   * - hymettus
     - 11, one pin-escape strip over the row
     - ECO
     - +37.6
     - 0
     - +16.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,233.5
     - 
     - 12-26, b92b99b
     - ``release_1_0.rst``; release run SIGNOFF PASS, setup +52.5 (sign-off)
   * - camera (final)
     - 2, hold margin 15 ps
     - GDS
     - +58.1
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 2,283.9
     - 53.1%
     - 12-26, b92b99b
     - ``release_1_0.rst``; release run SIGNOFF PASS, setup +63.9 (sign-off)
   * - hymettus (final)
     - 2, the row-wide strip on the final camera's views
     - ECO
     - +76.9
     - 0
     - +17.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,091.6
     - 
     - 12-26, b92b99b
     - ``release_1_0.rst``; release run SIGNOFF PASS, setup +84.5 (sign-off)
   * - hymettus (1.1)
     - 1.1 ECO trial 1, 400 gates, repair over the whole top
     - ECO
     - -56.6
     - -82.9
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; 950 buffers on untouched nets
   * - hymettus (1.1)
     - 1.1 ECO trial 2, repairs on ECO nets only
     - ECO
     - -34.0
     - -117.2
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; new flop clocked early
   * - hymettus (1.1)
     - 1.1 ECO trial 3, clock of the launching register
     - ECO
     - -55.9
     - -205.9
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; fifteen flops on one clock leaf
   * - hymettus (1.1)
     - 1.1 ECO trial 4, two new flops a clock net
     - ECO
     - -43.1
     - -168.1
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; loads on the count's carries
   * - hymettus (1.1)
     - 1.1 ECO trial 5, 570 gates, shared nets of three loads
     - ECO
     - -63.0
     - -131.4
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; copied adder scattered
   * - hymettus (1.1)
     - 1.1 ECO trial 6, global placement of new cells
     - ECO
     - +0.3
     - 0
     - 
     - 
     - 
     - 
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; reset tree loaded at its root
   * - hymettus (1.1)
     - 1.1 ECO trial 7, taps behind repair buffers
     - ECO
     - +20.5
     - 0
     - 
     - 
     - 0
     - 3,161.9
     - 
     - 12-26, before 6a7ac4b
     - ``release_1_1.rst``; kept
   * - camera (1.1)
     - spares on release 1.0's final camera
     - ECO
     - +58.1
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 2,300.0
     - 53.5%
     - 12-26, 675c9d7
     - ``release_1_1.rst``; release run SIGNOFF PASS, setup +63.9 (sign-off)
   * - hymettus (1.1)
     - change and spares on release 1.0's final top, on the 1.1 camera's views
     - ECO
     - +20.5
     - 0
     - +15.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,161.9
     - 
     - 12-26, 675c9d7
     - ``release_1_1.rst``; release run SIGNOFF PASS, setup +38.2 (sign-off)
   * - hymettus (1.2)
     - 1.2 routing trial 1, groups 16 and 07, every change net laid again
     - metal ECO
     - 
     - 
     - 
     - 
     - 212
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; group 07 in the crowded box
   * - hymettus (1.2)
     - 1.2 routing trial 2, read-back in group 16, gaining nets kept
     - metal ECO
     - 
     - 
     - 
     - 
     - 58
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; ID gates at group 07, walled OR4 pin
   * - hymettus (1.2)
     - 1.2 routing trial 3, ID in group 15, another OR4 input
     - metal ECO
     - 
     - 
     - 
     - 
     - 59
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; every pin of the OR4 walled in
   * - hymettus (1.2)
     - 1.2 routing trial 4, as 3 with losing nets kept
     - metal ECO
     - 
     - 
     - 
     - 
     - 56
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; same walled pins
   * - hymettus (1.2)
     - 1.2 routing trial 5, read-back on the AO332's B2
     - metal ECO
     - 
     - 
     - 
     - 
     - 2
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; old M6 and M7 wiring stripped
   * - hymettus (1.2)
     - 1.2 routing trial 6, as 5 up to M7
     - metal ECO
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; new wires on M6 and M7
   * - hymettus (1.2)
     - 1.2 routing trial 7, as 6 with global routing on M2 to M5
     - metal ECO
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; same M6 and M7 wires
   * - hymettus (1.2)
     - 1.2 routing trial 8, as 5 with the net's M6 and M7 held
     - metal ECO
     - 
     - 
     - 
     - 
     - 3
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; net laid again below M6
   * - hymettus (1.2)
     - 1.2 routing trial 9, read-back on the AO332's A2 and A3, losing nets kept
     - metal ECO
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; clean on M2 to M5
   * - hymettus (1.2)
     - 1.2 routing trial 10, as 9 with losing nets laid again
     - metal ECO
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 12-27, before 2ca07ee
     - ``release_1_2.rst``; clean on M2 to M5; kept
   * - hymettus (1.2)
     - trial 10 in the build, sign-off slack, electrical and clocks
     - metal ECO
     - +38.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 
     - 
     - 12-27, 2ca07ee
     - ``release_1_2.rst``; new cfg-to-core path holds least
   * - hymettus (1.2)
     - metal-only change on release 1.1's top, the release run
     - metal ECO
     - +38.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,867.9
     - 
     - 12-27, 3a31583
     - ``release_1_2.rst``; release run SIGNOFF PASS, 0 cells changed, 28 nets rerouted
   * - camera (fast)
     - trial 1, the periods alone
     - placed
     - +43.0
     - 0
     - 
     - 
     - 
     - 1,968.8
     - 45.8%
     - 12-27, before 72a777b
     - ``release_1_3.rst``
   * - camera (fast)
     - trial 1, sign-off slack and electrical
     - routed
     - +76.6 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 2,123.8
     - 49.4%
     - 12-27, before 72a777b
     - ``release_1_3.rst``
   * - merge (fast)
     - trial 1, the periods alone
     - placed
     - -37.7
     - -78.7
     - 
     - 
     - 
     - 5,449.6
     - 43.3%
     - 12-27, before 72a777b
     - ``release_1_3.rst``; ``desc_tready`` to the occupancy count
   * - merge (fast)
     - trial 1, sign-off slack and electrical
     - routed
     - +18.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 5,777.6
     - 45.9%
     - 12-27, before 72a777b
     - ``release_1_3.rst``; closed by the flow's repairs
   * - hymettus (fast)
     - trial 1, the periods alone
     - global route
     - 
     - 
     - 
     - 662 gcells
     - 
     - 2,784.5
     - 5.6%
     - 12-27, before 72a777b
     - ``release_1_3.rst``; GRT-0116 at the channel mouths
   * - hymettus (fast)
     - trial 2, second setup round at the clock stage
     - ECO round
     - +58.9 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0
     - 3,263.3
     - 6.6%
     - 12-27, before 72a777b
     - ``release_1_3.rst``; 48 edges over, free tracks
   * - camera (fast)
     - record run of the clean build
     - routed
     - +76.6 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,123.8
     - 49.4%
     - 12-27, c0645ca
     - ``release_1_3.rst``; SIGNOFF OPEN: bench, power, ir
   * - merge (fast)
     - record run of the clean build
     - routed
     - +18.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,777.6
     - 45.9%
     - 12-27, c0645ca
     - ``release_1_3.rst``; SIGNOFF OPEN: bench, power, ir
   * - hymettus (fast)
     - record run of the clean build
     - ECO round
     - +58.9 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,263.3
     - 6.6%
     - 12-27, c0645ca
     - ``release_1_3.rst``; SIGNOFF OPEN: bench, power, ir, levels
   * - merge (1.4)
     - trial 1, per-camera queues, turns burst by burst
     - routed
     - +28.3
     - 0
     - 
     - 0
     - 
     - 
     - 48.9%
     - 12-28, before 74b4a37
     - ``release_1_4.rst``; workload 956 W beats per 1,000 cycles
   * - merge (1.4)
     - trial 3, paced long lines, per-camera queues of 4
     - routed
     - +28.9
     - 0
     - 
     - 0
     - 
     - 
     - 45.1%
     - 12-28, before 74b4a37
     - ``release_1_4.rst``; order and capacity misses in mixed_lengths
   * - merge (1.4)
     - trial 4, shared queue, two turn queues
     - routed
     - +21.3
     - 0
     - 
     - 0
     - 
     - 5,856.6
     - 46.5%
     - 12-28, before 74b4a37
     - ``release_1_4.rst``; over the 46% target
   * - merge (1.4)
     - trial 5, no end offsets in the burst queue (kept)
     - routed
     - +23.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,553.4
     - 44.1%
     - 12-28, 1c625ad
     - ``release_1_4.rst``; record run SIGNOFF PASS
   * - camera (1.4)
     - record run, release 1.0's layout built again
     - routed
     - +85.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,127
     - 49.5%
     - 12-28, 1c625ad
     - ``release_1_4.rst``; record run SIGNOFF PASS
   * - hymettus (final, 1.4)
     - strip 8 um above the row
     - global route
     - 
     - 
     - 
     - GRT-0116, 444 regions
     - 
     - 
     - 
     - 12-28, before 3ff52c2
     - ``release_1_4.rst``
   * - hymettus (final, 1.4)
     - strip 12 um
     - routed
     - +82.6
     - 0
     - 
     - 24 edges over, free tracks
     - 
     - 
     - 
     - 12-28, 3ff52c2
     - ``release_1_4.rst``
   * - hymettus (fast, 1.4)
     - strip 12 um
     - global route
     - 
     - 
     - 
     - GRT-0116, 1,236 regions
     - 
     - 
     - 
     - 12-28, 3ff52c2
     - ``release_1_4.rst``; the fast grade keeps 8 um
   * - hymettus (1.4)
     - record run 1, ECO round without slew repair
     - ECO round
     - +90.6
     - 0
     - +17.2
     - 
     - 
     - 
     - 
     - 12-28, 1c625ad
     - ``release_1_4.rst``; FAIL: electrical (34 slews), crossings
   * - hymettus (1.4)
     - record run 2, slews and scan enable repaired in the ECO round
     - ECO round
     - +96.2 (sign-off)
     - 0
     - +16.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 
     - 
     - 12-28, 69ddcf7
     - ``release_1_4.rst``; record run SIGNOFF PASS
   * - camera (final, 1.4)
     - record run, final camera with spares
     - spares
     - +63.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,300
     - 53.5%
     - 12-28, 69ddcf7
     - ``release_1_4.rst``; record run SIGNOFF PASS
   * - merge (final, 1.4)
     - record run, the standard card's database
     - routed
     - +23.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,553
     - 44.1%
     - 12-28, 69ddcf7
     - ``release_1_4.rst``; record run SIGNOFF PASS
   * - hymettus (final, 1.4)
     - record run, from the RTL with spares
     - spares
     - +83.3 (sign-off)
     - 0
     - +16.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 
     - 
     - 12-28, 69ddcf7
     - ``release_1_4.rst``; record run SIGNOFF PASS; flat FF hold -9.3
   * - hymettus (fast, 1.4)
     - strip 8 um, ECO round without slew repair
     - ECO round
     - +35.2
     - 0
     - +14.4 (SS)
     - 317 edges over, free tracks
     - 
     - 
     - 
     - 12-28, 69ddcf7
     - ``release_1_4.rst``; not judged by sign-off
   * - merge (1.5)
     - per-camera queues of 8, size classes, line under way finished
     - routed
     - +26.0
     - 0
     - 
     - 0
     - 0
     - 5,493.6
     - 43.6%
     - 12-28, 3f7fe7e
     - ``release_1_5.rst``; PASS 28 (+33.2 / +3.9 ps FF hold), merge_final PASS 27
   * - hymettus (1.5)
     - channels open (strip 12 um)
     - global route
     - 
     - 
     - 
     - GRT-0116, 1,353 gcells
     - 
     - 
     - 
     - 12-28, 0c9c714
     - ``release_1_5.rst``; up to 754 cells in one channel
   * - hymettus (1.5)
     - hard blockage over the channels' rows
     - ECO round
     - +28.2
     - 0
     - 
     - 
     - 0
     - 3,317.1
     - 
     - 12-28, 3f7fe7e
     - ``release_1_5.rst``; PASS 29 (+31.0 / +17.1 ps)
   * - hymettus_final (1.5)
     - hard blockage over the channels' rows, spares
     - spares
     - +65.4
     - 0
     - 
     - 
     - 0
     - 
     - 
     - 12-28, 3f7fe7e
     - ``release_1_5.rst``; PASS 29 (+88.4 / +17.0 ps)
   * - merge (fast, 1.5)
     - the fast tree on the release 1.5 merge
     - routed
     - +17.0
     - 0
     - 
     - 
     - 
     - 
     - 44.1%
     - 12-28, 3f7fe7e
     - ``release_1_5.rst``; not judged by sign-off
   * - hymettus (fast, 1.5)
     - strip 8 um, channels blocked, ECO round without slew repair
     - ECO round
     - +31.8
     - 0
     - 
     - 
     - 
     - 
     - 
     - 12-28, 3f7fe7e
     - ``release_1_5.rst``; not judged by sign-off
