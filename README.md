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

Figures below come from the partition layouts that commit `db555a3` builds (no later commit changes
them), the top's layout 4 of that commit unless marked, the bench of commit `b3f75ca`, and the sign-off
runs recorded in `runs/` (camera run 3, merge run 2, top run 2). The top's layout 5 (commit `68cb182`)
changes its supply vias, and the routing moves with them. The RTL was frozen at commit `225546e`; later RTL changes need a reason from a
report, a review or a failing test. Outlines and pin positions are frozen at commit `404a87e` (camera
71.71 x 144.72 um, merge 120.10 x 144.72 um, top 466.99 x 235.44 um).

- **camera**: SIGNOFF PASS (whole run on its routed layout, which a clean checkout rebuilds byte for byte).
- **merge**: SIGNOFF PASS (likewise).
- **top (`hymettus`)**: whole run 2 on layout 4 (commit `db555a3`) gave SIGNOFF FAIL with 28 checks passed
  and one failed: DRC, on V6 spacing in the top grid's stacked M2 to M7 supply vias. Layout 5 (commit
  `68cb182`) gives those vias the cut pitch that the partitions' grid already had. On layout 5 the `slack` check alone passed (setup +19.3 ps at SS, hold +1.3 ps), and the
  `drc` check alone had not finished when this commit was made.
  The top is not signed off until a whole run passes on layout 5.
- After the bench was strengthened (commit `b3f75ca`), the function checks (bench, gate simulation,
  coverage, mutants) were run again at both partitions and passed; their layout checks were not rerun.
- The design is **not yet signed off as a whole**: the open items are listed in `signoff/pending`
  (flat timing misses hold by 1.1 ps at FF on one top input, eight mutants still survive the bench, and
  the top's IR drop is not yet fed at the planned bump points), and the
  final RTL drop (second window and binning) is not built, so the comparison of the two revisions' pin
  positions is open too.
- The cell counts are well below the plan's estimates (camera 11,854 placed against 21,000, with the tag
  queue at its largest accepted depth of 16; merge 31,052 against 19,000; top 8,150 own cells against
  12,000). Nothing was padded or cut; the outlines were derived from the measured areas.

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off
command unless the source says otherwise.

| Target | Limit | camera | merge | top | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +122.5 ps | +24.9 ps | +73.7 ps (layout 4) | sign-off `slack` |
| hold slack, SS and FF | >= 0 | +17.6 / +3.7 ps | +21.6 / +6.4 ps | +37.5 / +7.3 ps (layout 4) | sign-off `slack` |
| scan shift mode (100 MHz) | >= 0 | +4.62 ns / +3.7 ps | +4.56 ns / +6.4 ps | passes | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| line latency, contention-free | <= 16 cycles | 13 | | | bench `latency` |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 | | | bench `workload` |
| link stall cycles | 0 | 0 | | | bench `workload` |
| utilization (routed, taps in, fill out) | camera 50%, merge 46% | 49.1% | 45.3% | 6.9% (no target) | `runs/outlines_and_trees.rst` |
| outline | camera 1:2, top 2:1 | 71.71 x 144.72 um | 120.10 x 144.72 um | 466.99 x 235.44 um | floorplan check |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share | <= 28% of cells | 3.7% | 6.7% | 2.7% | `scripts/vt_share.py` |
| static IR drop | 0.7% per partition, 2.3% top | 0.36% | 0.51% | 2.23% (fed at its M9 pins) | sign-off `ir` |
| clock insertion / skew at SS | budget 178 / 194.5 ps | 178 / 24.6 ps | 194.5 / 17.4 ps | 380 ps at the boundary flops / 13.5 ps | sign-off `clocks` |
| scan chains | <= 909 flops each | 6 of 575 | 12 of 757 | 42 chains, longest 757 | scan check |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | LVS pass; DRC failed on layout 4 (V6), layout 5 not yet reported | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.4% / 98.8% (whole bench) | | | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% / 80% | 96.7% / 90% | 30 of 30 / 20 of 20 | sign-off `mutants` |
| flat timing across the levels (`make flat-timing`) | >= 0 | setup +19.5 ps at SS, hold **-1.1 ps** at FF | | | `runs/flat_timing.rst`, `signoff/pending` |
| pin positions, base against final | identical | final revision not built | | | |

Power on the workload at the typical corner: camera 42.3 mW and merge 35.8 mW, of which the memories'
Liberty power is 39.9 mW and 30.1 mW (sign-off `power`); the IR drop adds the limits' 2 mW per macro. The memory timing rests on the kit's typical
view only, so every memory path figure is an estimate.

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

The project needs the sign-off command `signoff`, the team's synthesis tool, router, simulator and equivalence
checker (named with their versions and steps in `tools/README.rst`), OpenROAD for the layout pictures,
Verilator, and Python 3. Only `signoff` decides sign-off; the project's own checks cover what it does not
measure.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `camera/`, `merge/`, `top/`, wrappers in `common/` |
| `models/` | simulation models of the memory macro and the clock-gate cell |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, test inputs and bad inputs for own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the setup, floorplan, clock and ECO scripts of each level |
| `scripts/` | pin order, SLVT share, floorplan and scan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
