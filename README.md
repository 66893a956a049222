# Hymettus-MFA

Hymettus-MFA is the four-link line-scan camera frame aggregator of an inspection frame grabber, built in
ASAP7 at 1.06 GHz. Four camera partitions parse, unpack and buffer the lines of their 32-bit links and tag
each line with host time and the encoder count. One merge partition writes whole lines oldest first into
per-camera rings in host memory through a 128-bit AXI4 write master and sends one 128-bit descriptor per
line on an AXI4-Stream. The top holds the AXI4-Lite register file, the host-time counter on its own clock,
the quadrature encoder decoder and the bus register slices. The camera is hardened once and placed four times.

![Top-level layout: four cameras and the merge above the south pins](runs/hymettus_final.png)

The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`, the integration
notes `doc/integration.rst` and the review table `doc/design_review.rst`. Run records are in `runs/`.

## Status

Every level is signed off: the sign-off command gives SIGNOFF PASS on a whole run at the camera, the merge
and the top. Figures below come from commit `80c5100`: the partition layouts are those that every commit
since `db555a3` builds byte for byte, the top is its layout 9, and the runs are the whole sign-off runs
recorded in `runs/` (camera and merge run again on the bench and RTL of commit `2c62e46`, the top on commit
`80c5100`). The RTL was frozen at commit `225546e`; later RTL changes need a reason from a report, a review
or a failing test, and the one since (`cab7b7f`, one assertion-enable module for eleven copies) leaves
every netlist byte for byte the same. Outlines and pin positions are frozen at commit `404a87e` (camera
71.71 x 144.72 um, merge 120.10 x 144.72 um, top 466.99 x 235.44 um).

- **camera**: SIGNOFF PASS, 27 checks passed.
- **merge**: SIGNOFF PASS, 27 checks passed.
- **top (`hymettus`)**: SIGNOFF PASS, 29 checks passed, with its IR drop fed at the bump pads (50 supply
  and 36 ground bumps) rather than along whole straps. The top gets a timing ECO round on the routed
  database (`runs/top_eco_and_bumps.rst`).
- Flat timing across the levels (`make flat-timing`) passes every mode and corner.
- Still open, in `signoff/pending`: four mutants survive the bench (camera 93, merge 15, 92, 103), each
  with its reason; the bars pass. The final RTL drop (second window and binning) is not built, so the
  comparison of the two revisions' pin positions is open too.
- Thin margins: the top's IR drop is 2.29% against 2.3%, the camera's hold +3.7 ps at FF, and the merge's
  setup +24.9 ps in its pick.
- The cell counts are well below the plan's estimates (camera 11,854 placed against 21,000, with the tag
  queue at its largest accepted depth of 16; merge 31,052 against 19,000; top 8,150 own cells against
  12,000). Nothing was padded or cut; the outlines were derived from the measured areas.

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off
command unless the source says otherwise.

| Target | Limit | camera | merge | top | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +122.5 ps | +24.9 ps | +54.4 ps | sign-off `slack` |
| hold slack, SS and FF | >= 0 | +17.6 / +3.7 ps | +21.6 / +6.4 ps | +49.7 / +16.9 ps | sign-off `slack` |
| scan shift mode (100 MHz) | >= 0 | +4.62 ns / +3.7 ps | +4.56 ns / +6.4 ps | +628 ps / +16.9 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| line latency, contention-free | <= 16 cycles | 13 | | | bench `latency` |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 | | | bench `workload` |
| link stall cycles | 0 | 0 | | | bench `workload` |
| utilization (routed, taps in, fill out) | camera 50%, merge 46% | 49.1% | 45.3% | 6.4% (no target) | floorplan check, `runs/outlines_and_trees.rst` |
| outline | camera 1:2, top 2:1 | 71.71 x 144.72 um | 120.10 x 144.72 um | 466.99 x 235.44 um | floorplan check |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share | <= 28% of cells | 3.7% | 6.7% | 9.0% | `scripts/vt_share.py` |
| static IR drop | 0.7% per partition, 2.3% top | 0.36% | 0.51% | 2.29% (fed at the bump pads) | sign-off `ir` |
| clock insertion / skew at SS | budget 178 / 194.5 ps | 178 / 24.6 ps | 194.5 / 17.4 ps | 375 ps mean at the core_clk port registers, within 33.5 ps | sign-off `clocks` |
| scan chains | <= 909 flops each | 6 of 575 | 12 of 757 | 42 chains, longest 757 | scan check |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.4% / 98.8% (whole bench) | | | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 100% / 95% | 96.7% / 90% | 30 of 30 / 20 of 20 | sign-off `mutants` |
| flat timing across the levels (`make flat-timing`) | >= 0 | setup +19.5 ps at SS, hold +6.4 ps at FF | | | `runs/flat_timing.rst` |
| pin positions, base against final | identical | final revision not built | | | |

Power on the workload at the typical corner: camera 42.3 mW and merge 35.8 mW, of which the memories'
Liberty power is 39.9 mW and 30.1 mW (sign-off `power`); the IR drop adds the limits' 2 mW per macro. The
whole block draws 211.6 mW, 205.1 mW of it in the partitions (top run on commit `80c5100`). The memory
timing rests on the kit's typical view only, so every memory path figure is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It places every level, proves the
camera's placed netlist equal to its RTL, runs the bench with coverage and mutants at every level, judges
each level's constraints and taps with the sign-off command's early run, and runs the project's floorplan,
scan and reset checks.

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, scan flop swap, placement and chain stitching of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at camera, merge and top, and the project's own checks |
| `make views` | hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make checks` | the project's own checks: floorplan targets, scan chains with a shift simulation, four-state reset |
| `make flat-timing` | the three levels timed flat from their final netlists and SPEF, each mode at SS and FF |
| `make bump-sources` | rewrites the top's power sources in `signoff/hymettus.toml` from its routed M9 straps |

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
| `scripts/` | pin order, bump feed points, SLVT share, floorplan and scan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
