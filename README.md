# Hymettus-MFA

Hymettus-MFA is the four-link line-scan camera frame aggregator of an inspection frame grabber, built in
ASAP7 at 1.06 GHz. Four camera partitions parse, unpack and buffer the lines of their 32-bit links and tag
each line with host time and the encoder count. One merge partition writes whole lines oldest first into
per-camera rings in host memory through a 128-bit AXI4 write master and sends one 128-bit descriptor per
line on an AXI4-Stream. The top holds the AXI4-Lite register file, the host-time counter on its own clock,
the quadrature encoder decoder and the bus register slices. The camera is hardened once and placed four times.
Two revisions share the outlines and pins: the base (standard card) and the final revision (customer's card),
whose camera adds a second window and 2:1 binning.

![Top-level layout of the base at release 1.0: four cameras and the merge above the south pins](runs/release_base_top.png)

The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`, the integration
notes with the hand-off `doc/integration.rst`, the review table `doc/design_review.rst` and the release note
`doc/release.rst`. Run records are in `runs/`.

## Status: release 1.0

**Release 1.0 is commit `b92b99b`.** One `make -j3 signoff` on a clean clone of that commit, with an empty
build folder, built both revisions from their sources and gave SIGNOFF PASS at every level of both: the
base's camera (28 checks), merge (28) and top (29), and the final revision's camera (28), merge (27) and
top (29). Every project check passed for both revisions: floorplan targets with the frozen outline and
pins, scan chains with a shift simulation, four-state reset, SLVT share, the top's IR sources, flat timing
in both modes at SS and FF, and the cell counts. The run then wrote both hand-off folders. It took
132 min 29 s on 15 cores (`runs/release_1_0.rst`, release note `doc/release.rst`). Every figure below comes from
that run unless its source says otherwise. The commits after it change only documents, records and a
Makefile comment. CI passed on a fresh clone of `b92b99b` with an empty HOME in 13 min 28 s, and on one of
`55a1142` in 12 min 38 s.

- **Base (standard card): signed off.** Its camera and merge are the layouts of the earlier clean run
  (commit `d7561be`), byte for byte. Its top changed once: one pin-escape strip now runs over the whole
  partition row, channel mouths included, in place of a strip over each partition.
- **Final revision (customer's card): signed off.** Its camera (second window and 2:1 binning,
  `eco/final/rtl.patch`) is re-implemented in the frozen outline and pins, with a hold margin of 15 ps in
  place of 5 (`eco/final/flow.patch`), and its top is re-implemented against the final camera's views.
  The merge is the base's database: make compares its netlists, layouts and views byte for byte, and the
  final tree judges it again with the final bench (`signoff/merge_final.toml`). Sign-off's `frozen` check
  found 0 changes of pins, pin order and outline at the camera and the top against the base's routed
  layouts; the floorplan check compares every level of both revisions with the same pin files.
- **Open** in `signoff/pending`: four mutants survive while the bars pass (camera 93, merge 15, 92,
  103), each judged in the specification's verification section.
- **Not compared in the final tree:** the final revision's tree lies in the build folder, away from the
  locked limits, so its three runs report `lock` as not applicable; the base's runs compared the lock and
  passed, and no patch of the final revision touches `signoff/`.
- **Weak points.** Hold at FF is thin in the partitions: +6.9 ps (base camera), +4.6 ps (final camera),
  +6.4 ps (merge). Flat timing's setup at SS is +19.5 ps in the merge's pick. The base top routes clean
  with the base camera, but a trial with a camera repaired at a 15 ps hold margin overflowed the base
  top's global route at the mouth between camera 3 and the merge (35 tracks against 23): a later change
  of the base camera needs floorplan work there first. The memories have a typical timing view only.
- **Cell counts** (placed standard cells without fill, decap and taps): base 4 x 12,021 + 31,052 + 24,588
  = 103,724; final 4 x 13,490 + 31,052 + 23,206 = 108,218; against the first estimate of about 115,000,
  which is corrected, not met (specification, Levels and sizes).

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off
command, from the release run on commit `b92b99b` unless the source says otherwise. Where a cell holds two
figures, the first is the base's and the second the final revision's; the merge is one database in both.

| Target | Limit | camera, base / final | merge | top, base / final | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +85.0 / +63.9 ps | +24.9 ps | +52.5 / +84.5 ps | sign-off `slack` |
| hold slack at FF | >= 0 | +6.9 / +4.6 ps | +6.4 ps | +16.9 / +17.0 ps | sign-off `slack` |
| hold slack at SS | >= 0 | +27.5 / +20.7 ps | +21.6 ps | +52.6 / +52.8 ps | sign-off `slack` |
| scan shift mode (100 MHz), setup | >= 0 | +4.64 / +4.64 ns | +4.56 ns | +622 / +622 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| line latency, contention-free | <= 16 cycles | 13 / 13 (13 with windows, 13 binned) | | | bench `latency`, final runs |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 / 1000 (both windows over the line); 831 binned | | | bench `workload`, final runs |
| link stall cycles | 0 | 0 / 0 (0 binned) | | | bench `workload` |
| utilization (routed, taps in, fill out) | camera 50% base, about 54% final; merge 46% | 49.5% / 53.1% | 45.3% | no target | floorplan check |
| outline | camera 1:2, top 2:1, frozen | 71.71 x 144.72 um, both | 120.10 x 144.72 um | 466.99 x 235.44 um, both | sign-off `goals`, floorplan check |
| pins, base against final | identical | 489, 0 changes | 1,528, same database | 753, 0 changes | sign-off `frozen`, floorplan check |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share of the routed netlist | <= 28% of cells | 2.9% / 3.4% | 8.1% | 10.2% / 9.6% | `make slvt-check` |
| static IR drop | 0.7% per partition, 2.3% top | 0.37% / 0.32% | 0.51% | 1.10% / 1.11% VDD, 1.13% / 1.13% VSS (fed at the bump pads) | sign-off `ir` |
| clock insertion / skew at SS | budget 178 / 194.5 ps | 172.5 / 22.0, final 161.9 / 24.3 ps | 194.5 / 17.4 ps | 412.6 / 391.2 ps; 16.3 / 20.9 ps between the ports' registers | sign-off `clocks` |
| scan chains | <= 909 flops each | 6, longest 579 (base) | 12, longest 757 | 6 own and 36 through the partitions | scan check, shift simulation |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.3% / 98.3%, final 99.4% / 98.6% | 100% / 100% | 99.6% / 99.0%, final 99.6% / 99.1% (whole bench) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 100% / 95%, both | 96.7% / 90% | 100% / 100%, both | sign-off `mutants` |
| flat timing across the levels | >= 0 | func SS setup +19.5 / +19.5 ps, func FF hold +6.4 / +6.4 ps, shift FF hold +8.5 / +9.2 ps | | | `make flat-timing` |
| standard cells, synthesized / placed | first estimate about 115,000 placed | 9,085 / 12,021; final 9,640 / 13,490 | 24,567 / 31,052 | 8,150 / 24,588; final 8,150 / 23,206 | `make cell-counts` |

Power on the workload at the typical corner: camera 42.4 mW (both revisions) and merge 35.8 mW, most of it
the memories' Liberty power; the whole block draws 212.0 mW (base) and 212.2 mW (final). The IR drop adds
the limits' 2 mW per macro. The memory timing rests on the kit's typical view only, so every memory path
figure is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It places every level, proves the
camera's placed netlist equal to its RTL, runs the bench with coverage and mutants at every level and on the
final revision's camera, judges each level's constraints and taps with the sign-off command's early run, and
runs the project's floorplan, scan, reset, SLVT and IR-source checks.

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, scan flop swap, placement and chain stitching of every level |
| `make signoff` | both revisions from a clean checkout: every level to GDS and its views, the sign-off command at camera, merge and top of each, the project's own checks, and `make handoff` (132 min with `-j3` on 15 cores) |
| `make views` | the base's views of every level: GDS, LEF, Liberty per corner, netlist, SPEF |
| `make handoff` | one hand-off folder per revision under `build/handoff/` (needs the sign-off reports; see the integration notes) |
| `make checks` | the project's own checks: floorplan targets and frozen pins, scan chains with a shift simulation, four-state reset, SLVT share, the top's IR sources |
| `make flat-timing` | the three levels timed flat from their final netlists and SPEF, each mode at SS and FF |
| `make bump-sources` | rewrites the top's power sources in `signoff/hymettus.toml` from its routed M9 straps |
| `make cell-counts` | synthesized and placed standard cells of every level and of the whole design |
| `make pin-files` | writes the frozen pin files again from the routed layouts (done once, at the freeze) |
| `make final-views` | the final revision: its tree under `build/final`, its camera and top in the frozen outlines and pins |
| `make final-bench` | the final revision's bench, coverage and mutants on its camera |
| `make final-signoff` | the final revision's sign-off runs (camera, merge, top) and the project's checks on it |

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
| `eco/final/` | the final revision as patches to the base: the camera's flow settings, the RTL, the bench |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
