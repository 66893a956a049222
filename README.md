# Hymettus-MFA

Hymettus-MFA is the four-link line-scan camera frame aggregator of an inspection frame grabber, built in
ASAP7 at 1.06 GHz. Four camera partitions parse, unpack and buffer the lines of their 32-bit links and tag
each line with host time and the encoder count. One merge partition writes whole lines oldest first into
per-camera rings in host memory through a 128-bit AXI4 write master and sends one 128-bit descriptor per
line on an AXI4-Stream. The top holds the AXI4-Lite register file, the host-time counter on its own clock,
the quadrature encoder decoder and the bus register slices. The camera is hardened once and placed four times.
Two revisions share the outlines and pins: the base (standard card) and the final revision (customer's card),
whose camera adds a second window and 2:1 binning.

![Top-level layout of the base: four cameras and the merge above the south pins](runs/hymettus_final.png)

The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`, the integration
notes `doc/integration.rst` and the review table `doc/design_review.rst`. Run records are in `runs/`.

## Status

**Base: signed off.** One `make signoff` on a clean checkout of commit `d7561be` (empty build folder) gave
SIGNOFF PASS at the camera (28 checks), the merge (28) and the top (29), and every project check
passed: floorplan and frozen pins, scan chains with a shift simulation, four-state reset, flat timing in
both modes at SS and FF, and the cell counts. It took 82 minutes on 15 cores (`runs/base_closure.rst`).
Every figure in the table below comes from that run unless its source says otherwise. The commits
after it add the final revision's bench patch, CI's final bench, documents, records and a clean-up of
dead flow code, and leave the base's layouts unchanged (rebuilt byte for byte after the clean-up, commit
`27832f5`); CI passed on a clean checkout of `d95b49c` in 14 minutes.

- Outlines and pins are inputs of the flow: the die and core of each level are numbers in its flow
  settings, and every pin comes from `flow/LEVEL/pins.txt`, written once from the routed base by
  `scripts/pin_file.py`. The floorplan check compares every layout with them. Rebuilt from these inputs,
  the layouts of commit `0d396c9` came out byte for byte the same.
- The base camera changed once after the freeze: a header that met a window write could reserve rows for
  the old window and keep the new one's pixels (review finding F5). The parser now takes the window
  settings whole (commit `54d840f`), and the registers run shows the fault on the earlier RTL.
- The top's grid changed (M7 at 5.4 um, M8 and M9 at 6.25 um): its IR drop went from 2.29% to 1.10% on
  VDD and 1.13% on VSS against 2.3%.
- Thin margins that remain: the camera's hold at FF +6.9 ps, the merge's hold at FF +6.4 ps and its setup
  +24.9 ps in the pick, and flat timing's setup at SS +19.5 ps in the same pick.
- Open in `signoff/pending`: four mutants survive while the bars pass (camera 93, merge 15, 92, 103), each
  with its reason in the specification's verification section. The list also holds the final revision's
  two misses below.
- Cell counts: the base has 4 x 12,021 + 31,052 + 27,097 = 106,233 placed standard cells (without fill,
  decap and taps; 69,057 synthesized) against the first estimate of about 115,000. The design is sized by
  its function, with the tag queue at 16, so the estimate is corrected, not met (specification, Levels and
  sizes).

**Final revision: not signed off.** Its plan was reviewed (F1 to F11 in the review table) and settled in
the documents, and its RTL is the patch `eco/final/rtl.patch`, which `make final-tree` applies to a copy of
the project. Its camera builds in the frozen outline and pins (utilization 51.4%, setup +56.8 ps at the
router's extraction). Its first whole sign-off run passed 27 checks, the frozen pins, pin order and outline
against the base among them, and failed hold at FF by 2.4 ps on 9 scan inputs of the tag queue. Its top does
not yet route clean: 43 router markers remain after the ECO round, at the channel mouths above the
partitions, where the pin-escape blockages crowd the repair buffers. In trials not yet committed, one strip
over the whole partition row routed both tops clean, and a camera hold margin of 15 ps gave the final camera
+4.6 ps of hold, but with both the base top's global route overflowed at the same channel corners
(`runs/base_closure.rst`). The top's floorplan there needs more than these. Its bench passes (figures
below). Its sign-off runs, its hand-off views, the pin comparison of both revisions and release
1.0 are open.

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off
command, from the clean run on commit `d7561be` unless the source says otherwise.

| Target | Limit | camera | merge | top | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +85.0 ps | +24.9 ps | +45.6 ps | sign-off `slack` |
| hold slack, SS and FF | >= 0 | +27.5 / +6.9 ps | +21.6 / +6.4 ps | +53.0 / +16.8 ps | sign-off `slack` |
| scan shift mode (100 MHz), setup / hold | >= 0 | +4.64 ns / +6.9 ps | +4.56 ns / +6.4 ps | +625 ps / +16.8 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| line latency, contention-free | <= 16 cycles | 13 | | | bench `latency` |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 | | | bench `workload` |
| link stall cycles | 0 | 0 | | | bench `workload` |
| utilization (routed, taps in, fill out) | camera 50%, merge 46% | 49.5% | 45.3% | 7.0% (no target) | floorplan check |
| outline | camera 1:2, top 2:1, frozen | 71.71 x 144.72 um | 120.10 x 144.72 um | 466.99 x 235.44 um | sign-off `goals`, floorplan check |
| pins | the frozen pin files | 489 of 489 | 1,528 of 1,528 | 753 of 753 | floorplan check |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share | <= 28% of cells | 2.9% | 8.1% | 7.8% | `scripts/vt_share.py` on the routed netlists |
| static IR drop | 0.7% per partition, 2.3% top | 0.37% | 0.51% | 1.10% VDD, 1.13% VSS (fed at the bump pads) | sign-off `ir` |
| clock insertion / skew at SS | budget 178 / 194.5 ps | 172.5 / 22.0 ps | 194.5 / 17.4 ps | 408 ps, 26.0 ps between the ports' registers | sign-off `clocks` |
| scan chains | <= 909 flops each | 6, longest 579 | 12, longest 757 | 6 own, longest 661, and 36 through the partitions | scan check, shift simulation |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.3% / 98.3% | | 99.6% / 99.0% (whole bench) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 100% / 95% | 96.7% / 90% | 100% / 100% | sign-off `mutants` |
| flat timing across the levels | >= 0 | func SS setup +19.5 ps, FF hold +6.4 ps; shift FF hold +8.5 ps | | | `make flat-timing` |
| standard cells, synthesized / placed | first estimate about 115,000 placed | 9,085 / 12,021 | 24,567 / 31,052 | 8,150 / 27,097 | `make cell-counts` |
| pin positions, base against final | identical | final top not built | | | |

Power on the workload at the typical corner: camera 42.4 mW and merge 35.8 mW, of which the memories'
Liberty power is 39.9 mW and 30.1 mW (sign-off `power`); the IR drop adds the limits' 2 mW per macro. The
whole block draws 212.1 mW. The memory timing rests on the kit's typical view only, so every memory path
figure is an estimate.

Final revision figures so far, from its bench on its RTL (`make final-bench` on commit `e53d18f`): line
latency 13 cycles with windows and with binning (limit 16), 1,000 W beats per 1,000 cycles with both windows
covering the line and no link stall, 831 with binning and no link stall, mutants 100% and 95%. Its camera's
first layout in the frozen outline: utilization 51.4% (about 54% expected), setup +56.8 ps at the router's
extraction, 9,640 synthesized cells against the base's 9,085 (commit `d7561be`, not signed off).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It places every level, proves the
camera's placed netlist equal to its RTL, runs the bench with coverage and mutants at every level and on the
final revision's camera, judges each level's constraints and taps with the sign-off command's early run, and
runs the project's floorplan, scan and reset checks.

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, scan flop swap, placement and chain stitching of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at camera, merge and top, and the project's own checks |
| `make views` | hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make checks` | the project's own checks: floorplan targets, scan chains with a shift simulation, four-state reset |
| `make flat-timing` | the three levels timed flat from their final netlists and SPEF, each mode at SS and FF |
| `make bump-sources` | rewrites the top's power sources in `signoff/hymettus.toml` from its routed M9 straps |
| `make cell-counts` | synthesized and placed standard cells of every level and of the whole design |
| `make pin-files` | writes the frozen pin files again from the routed layouts (done once, at the freeze) |
| `make final-views` | the final revision: its tree under `build/final`, its camera and top in the frozen outlines and pins |
| `make final-bench` | the final revision's bench, coverage and mutants on its camera |
| `make final-signoff` | the final revision's sign-off runs and the project's checks on it |

The project needs the sign-off command `signoff`, the team's synthesis tool, router, simulator and equivalence
checker (named with their versions and steps in `tools/README.rst`), OpenROAD for the layout pictures,
Verilator, and Python 3. Only `signoff` decides sign-off; the project's own checks cover what it does not
measure.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `camera/`, `merge/`, `top/`, and in `common/` the wrappers and the assertion enable |
| `models/` | simulation models of the memory macro and the clock-gate cell |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, test inputs and bad inputs for own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the setup, floorplan, clock and ECO scripts of each level, flat timing |
| `scripts/` | pin order and frozen pin files, bump feed points, SLVT share, cell counts, floorplan and scan checks, final sign-off configurations |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/final/` | the final revision as patches to the base: RTL, then bench |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
