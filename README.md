# Hymettus-MFA

Hymettus-MFA is the four-link line-scan camera frame aggregator of an inspection frame grabber, built in
ASAP7 at 1.06 GHz. Four camera partitions parse, unpack and buffer the lines of their 32-bit links and tag
each line with host time and the encoder count. One merge partition writes whole lines oldest first into
per-camera rings in host memory through a 128-bit AXI4 write master and sends one 128-bit descriptor per
line on an AXI4-Stream. The top holds the AXI4-Lite register file, the host-time counter on its own clock,
the quadrature encoder decoder and the bus register slices. The camera is hardened once and placed four times.
Two revisions share the outlines and pins: the base, on the standard card, and the final revision, on the
customer's card, whose camera adds a second window and 2:1 binning. The standard card is at release 1.0. The
customer's card is at release 1.2. Release 1.1 was an ECO on release 1.0's routed final camera and top that
added the top register ENC_INDEX_COUNT, the top ID 0x48594D02 and spare cells. Release 1.2 is a metal-only
change of release 1.1's routed top that makes ENC_CTRL[3] (the index on the falling edge) and the ID
0x48594D03 from 14 of those spares, with no cell added, removed, resized or moved. Release 1.3 is to add
the standard card's fast grade, the same RTL closed with core_clk at 869 ps (1.15 GHz) in the same outlines
and pins. Its layouts close at 869 ps, but it is not released: the locked bench cannot run at its period.

![Top-level layout of the customer's card at release 1.1: four cameras and the merge above the south pins](runs/release_1_1_top.png)

![Release 1.2's change region: used spares of groups 15 and 16, the gates whose pins moved and the change's nets](runs/release_1_2_region.png)
![The same region at release 1.1, with the same cells and nets marked](runs/release_1_2_region_1_1.png)

![The fast grade's routed top at 869 ps (the merge alone: runs/release_1_3_merge.png)](runs/release_1_3_top.png)

The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`, the integration
notes with the hand-off `doc/integration.rst`, the review table `doc/design_review.rst` and the release note
`doc/release.rst`. Run records are in `runs/`.

## Status: release 1.2; the fast grade (release 1.3) is not released

**Release 1.2 is commit `3a31583`.** One `make -j3 signoff SIGNOFF_FLAGS=--release` on a fresh clone of that
commit, beside the locked limits and with an empty build folder, compared the project's copies of the locked
limits (`signoff lock`: pass), built the standard card (release 1.0's base), release 1.0's final revision and
release 1.1 from their sources, made the customer's card's top at 1.2 by the metal-only change on release
1.1's routed top, and gave SIGNOFF PASS in release runs at every level of both cards: the base's camera,
merge and top, and release 1.2's camera, merge and top. Every project check passed on both cards, and the
run wrote both hand-off folders and the pictures. It ended with exit 0 after 167 min 55 s on 15 cores, from
08:12 to 11:00 on 2026-12-27 (`runs/release_1_2.rst`, release note `doc/release.rst`). Figures below come
from that run unless their source says otherwise. The commits after it add the fast grade (its tree, patches,
configurations, locked limits and records), flat timing's cfg_clk-only and AXI4-Lite reports, the bench
script's period and the fast grade's rows in `signoff/pending`; none of them changes a layout or a sign-off
input of the standard card or the customer's card, and the new pending rows name fast levels only. They
have not been through a release run. CI figures are in the last section.

- **Standard card, release 1.0: signed off.** Its RTL, constraints and layout flow are release 1.0's (commit
  `b92b99b`; the top's view script now takes its stage by name, with the same result), and its release runs
  compare their figures with `runs/signoff.csv`, which they match within the record's 2%. Its bench now also
  writes ENC_CTRL's reserved bit 3 and reads it as 0.
- **Customer's card, release 1.2: signed off, as a metal-only change.** `scripts/metal_eco_plan.py` maps the
  patched RTL (`eco/release_1_2/rtl.patch`) onto 14 spare cells of groups 16 and 15 and moves six gate inputs
  of the index gate and the two read cones. `flow/metal` routes only the change's 28 nets, on M2 to M5, with
  every other net held, and splices their wiring into the edited layout. Sign-off's `frozen` check against
  release 1.1's routed top: cells added, removed, resized and moved all 0, fill and base layers unchanged,
  pins, pin order and outline kept, 28 nets rerouted (the script's list), and V5, M6, V6, M7, V7, M8, V8,
  M9, V9 and Pad unchanged. Sign-off's `equiv` and `rtl` prove the netlist equal to the patched RTL's
  synthesis and to the RTL. The masks that change are M1 (landings of V1 vias) to M5 and V1 to V4; why each
  had to is in the specification, section Release 1.2. The camera and the merge are release 1.1's
  databases, judged again on 1.2's bench.
- **Release 1.1** (commit `675c9d7`) is still built, as the start of 1.2's top, and its top's sign-off run
  has left `make signoff`; its camera and merge are signed off again in the 1.2 tree. **Release 1.0's final
  revision** is still built as the start of 1.1; `make final-signoff` runs its sign-off, and commit `b92b99b`
  signs it off.
- **Rebuilding a release as it was signed off:** clone its commit and run `make -j3 signoff
  SIGNOFF_FLAGS=--release` beside the locked limits: release 1.0 is `b92b99b`, release 1.1 `675c9d7` and release
  1.2 `3a31583`. On this commit `make signoff` builds all three products but its verdicts fail while the fast
  grade's items are open.
- **Open** in `signoff/pending`: four mutants survive while the bars pass (camera 93, merge 15, 92, 103),
  each judged in the specification's verification section. The 1.2 top has no survivor. The fast grade's
  nine items (bench period, power and IR at each fast level) are open there too; see its section below.
- **Not compared in the revision trees:** runs in the trees under the build folder report `lock` as not
  applicable; `make signoff` runs `signoff lock` from the project's root first, and no patch touches the
  locked files.
- **Weak points.** Hold at FF is thin: +9.3 ps at the 1.2 top, on the new flop's path from `cfg_clk` to
  `index_rise`, and +6.9 ps (base camera), +4.6 ps (final camera), +6.4 ps (merge) in the partitions. Flat
  timing's setup at SS is +19.5 ps in the merge's pick. The top at 1.1 and 1.2 has +38.2 and +38.4 ps of
  setup at SS, against +84.5 ps at 1.0, on the index logic copied at 1.1. The new flop is unscanned, so scan
  test neither loads nor observes ENC_CTRL[3]. The base top needs floorplan work at the mouth between
  camera 3 and the merge before any change of the base camera. The memories have a typical timing view only.
- **Cell counts** (placed standard cells without fill, decap and taps): standard card 4 x 12,021 + 31,052 +
  24,588 = 103,724; customer's card at 1.2 4 x 13,490 + 31,052 + 23,570 = 108,582, as at 1.1, besides 768
  spare cells of which 14 are used at 1.2; against the first estimate of about 115,000, which is corrected,
  not met (specification, Levels and sizes).

### Release 1.3, the standard card's fast grade: built and judged, not released

The fast grade is the standard card's RTL, floorplans, outlines and pins with core_clk at 869 ps and cfg_clk
at 1,738 ps (specification, section Fast grade). Its tree is the base with `eco/fast/clocks.patch` (the
periods in the constraints and design descriptions) and `eco/fast/flow.patch` (a second setup round at the
top's clock stage, without which the top's global route overflowed at the channel mouths); no RTL, model or
bench file differs (`make fast-rtl`). Every level was laid out again from synthesis in an empty build folder
and judged by sign-off in record runs of `camera_fast`, `merge_fast` and `hymettus_fast` on commit
`c0645ca` (`runs/release_1_3.rst`). Figures in this section and in the fast grade's table below come
from those runs and from `make fast-checks`'s checks on the same build. A fresh clone of `1fde21c` with an
empty build folder then ran `make -j3 fast-checks` (the standard card's and the fast grade's layouts, the three
record runs, every check and self-test) with exit 0 in 58 min 9 s, and `make fast-handoff`: the same verdicts,
the same `runs/signoff.csv` rows, and routed DEFs, netlists and GDS equal to those of the build above.

- **Closed at 869 ps.** Setup at SS and hold at FF: camera +76.6 / +4.6 ps, merge +18.2 / +4.6
  ps, top +58.9 / +14.4 ps; flat timing across the levels func SS setup +15.1 ps (the merge's pick),
  func FF hold +5.6 ps. Frozen against the standard card's routed layouts: 0 pins, pin order or outline
  changes at every level. Utilization 49.4% (camera) and 45.9% (merge), under 50% and 46%. No RTL change was
  needed: the flow's repairs closed the placed misses (merge -37.7 ps at placement, from `desc_tready`).
- **Not released: the locked bench cannot run at 869 ps.** Its clock generator computes its half periods
  from `core_period` at time 0, before the bench's main block applies `+period_ns`, so every sign-off run
  keeps 0.943 ns (0.944 ns applied). Sign-off's `bench` fails its clock items on all three fast levels while
  every run passes, and `power` refuses the workload's activity at 0.944 ns for a 0.869 ns mode, so `ir` is
  not computed. These nine items stand in `signoff/pending`; the fast verdicts are SIGNOFF OPEN, a release
  run allows nothing open, and `make signoff`'s verdicts fail on them. The bench is locked for this release
  and no patch of the fast grade may touch it. In its place `make fast-bench-period` runs all 12 runs on a
  copy of the fast tree whose clock generator reads the period itself (`tests/cases/bench/clock_period.patch`):
  all pass at 0.869 ns, with 1,000 W beats per 1,000 cycles, no link stall and line latency 13 cycles; its
  self-test fails on the locked bench. What releases the grade: the bench reads `+period_ns` before its first
  clock edge, then a release run of `make signoff`.
- **Power** at TT on the workload, from activity at the bench's 0.944 ns and so not the fast grade's:
  camera 42.39 mW, merge 35.75 mW, top level 6.95 mW, 212.3 mW for the whole block, beside the standard card's 212.0 mW. Dynamic power
  scales with frequency, so at 869 ps it is up to 943 / 869 = 1.085 times these figures (an estimate, not a
  sign-off figure). IR drop at the fast grade is not judged.
- **Hand-off.** `make fast-handoff` wrote `build/handoff/fast` from the fast grade's routed databases, the
  best ones built, with its three sign-off reports: 38 files with the manifest, the same set as the standard
  card's folder, and the hand-off SDC read back within 0.1 ps in all 12 cases (HANDOFF SDC PASS).

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off
command, from the release run on commit `3a31583` unless the source says otherwise. Where a cell holds two
figures, the first is the standard card's (release 1.0's base) and the second the customer's card's at
release 1.2, whose camera is release 1.1's; the merge is one database on both cards.

| Target | Limit | camera, standard / 1.2 | merge | top, standard / 1.2 | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +85.0 / +63.9 ps | +24.9 ps | +52.5 / +38.4 ps | sign-off `slack` |
| hold slack at FF | >= 0 | +6.9 / +4.6 ps | +6.4 ps | +16.9 / +9.3 ps (new flop to `index_rise`) | sign-off `slack` |
| hold slack at SS | >= 0 | +27.5 / +20.7 ps | +21.6 ps | +52.6 / +49.6 ps | sign-off `slack` |
| scan shift mode (100 MHz), setup | >= 0 | +4.64 / +4.64 ns | +4.56 ns | +622 / +621 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| ENC_INDEX_COUNT | specification, Release 1.1 | | | standard reads 0; 1.2 4,096 a turn with clear on index | bench `encoder_index`, `encoder_index_reset` |
| ENC_CTRL[3] INDEX_FALLING, ID | specification, Release 1.2 | | | standard bit 3 reads 0, ignores writes; 1.2 0x48594D03, index on the falling edge, no index from a write at either level | bench `registers`, `encoder_falling`, `encoder_falling_write`, `encoder_falling_reset` |
| line latency, contention-free | <= 16 cycles | 13 / 13 (13 with windows, 13 binned) | | | bench `latency` |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 / 1000 (both windows); 831 binned | | | bench `workload` |
| link stall cycles | 0 | 0 / 0 (0 binned) | | | bench `workload` |
| release 1.1's ECO against release 1.0's layout | pins, pin order, outline, placement kept | 132 added, 0 removed, resized or moved (release run of `675c9d7`) | same database | 1,040 added, 436 removed (dead), 0 resized, 0 moved (release run of `675c9d7`) | sign-off `frozen` |
| release 1.2 against release 1.1's routed top | metal only: base layers, pins, pin order, outline kept; held layers unchanged | same database as 1.1 | same database | 0 added, removed, resized, moved; 28 nets rerouted; V5 to Pad 0 changes | sign-off `frozen` |
| netlist against the changed RTL | equal | | | proved at 1.2 | sign-off `equiv`, `rtl` |
| spare cells | about 1% of placed cells | 0 / 132 (11 groups), all left | 0 | 0 / 240 (20 groups), 14 used at 1.2, 226 left | `make cell-counts` |
| utilization (routed, taps in, fill out) | camera 50% base, about 54% final; merge 46% | 49.5% / 53.5% | 45.3% | no target | floorplan check |
| outline | camera 1:2, top 2:1, frozen | 71.71 x 144.72 um, both | 120.10 x 144.72 um | 466.99 x 235.44 um, both | sign-off `goals`, floorplan check |
| pins against the frozen pin files | identical on both cards | 489, 0 differ | 1,528, 0 differ | 753, 0 differ | floorplan check, sign-off `frozen` |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share of the routed netlist | <= 28% of cells | 2.9% / 3.4% | 8.1% | 10.2% / 9.3% | `make slvt-check` |
| static IR drop | 0.7% per partition, 2.3% top | 0.37% / 0.32% | 0.51% | 1.10% / 1.11% VDD, 1.13% / 1.13% VSS (fed at the bump pads) | sign-off `ir` |
| clock insertion / skew at SS | budget 178 / 194.5 ps | 172.5 / 22.0, 1.2 161.9 / 24.3 ps | 194.5 / 17.4 ps | 412.6 / 391.5 ps; 16.3 / 21.3 ps between the ports' registers | sign-off `clocks` |
| scan chains | <= 909 flops each | 6, longest 579 / 589 | 12, longest 757 | 6 own and 36 through the partitions; 32 new flops stitched at 1.1; the 1.2 flop named apart, unscanned | scan check, shift simulation |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.3% / 98.3%, 1.2 99.4% / 98.6% | 100% / 100% | 99.6% / 99.0%, 1.2 99.6% / 99.1% (whole bench) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 100% / 95%, both | 96.7% / 90% | 100% / 100%, both | sign-off `mutants` |
| flat timing across the levels | >= 0 | func SS setup +19.5 / +19.5 ps, func FF hold +6.4 / +6.4 ps, shift FF hold +8.5 / +9.2 ps | | | `make flat-timing` |
| standard cells, synthesized / placed | first estimate about 115,000 placed | 9,085 / 12,021; 1.2 9,640 / 13,490 | 24,567 / 31,052 | 8,150 / 24,588; 1.2 8,324 (synthesis of the patched RTL, for `equiv`) / 23,570 | `make cell-counts` |
| hand-off SDC read back | same port slacks | | | every level and mode within 0.1 ps at SS and FF | `make handoff-sdc` |

Power on the workload at the typical corner: camera 42.4 mW (both cards) and merge 35.8 mW, most of it the
memories' Liberty power; the whole block draws 212.0 mW (standard) and 212.2 mW (1.2). The IR drop adds the
limits' 2 mW per macro. The memory timing rests on the kit's typical view only, so every memory path figure
is an estimate.

### Fast grade at 869 ps

Record runs of `camera_fast`, `merge_fast` and `hymettus_fast` on commit `c0645ca` (verdict SIGNOFF OPEN at
each level, open only on the bench's clock period and what follows from it), and the project's checks on the
same build (`make fast-checks`' checks, `runs/release_1_3.rst`). Same corners, derates and limits as above.

| Target | Limit | camera | merge | top | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 869 ps | +76.6 ps | +18.2 ps (the pick's ring room) | +58.9 ps | sign-off `slack` |
| hold slack at FF | >= 0 | +4.6 ps | +4.6 ps | +14.4 ps | sign-off `slack` |
| hold slack at SS | >= 0 | +20.4 ps | +18.4 ps | +39.2 ps | sign-off `slack` |
| scan shift mode (100 MHz), setup | >= 0 | +4.66 ns | +4.59 ns | +615 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps outside; partitions 434.5 ps | met | met | met | sign-off `sdc` |
| clock insertion / skew at SS | port registers within 5% (43.5 ps) of the mean | 169.2 / 26.1 ps, port skew 15.8 ps | 194.9 / 21.1 ps, port skew 11.7 ps | 393.0 / 40.7 ps, port skew 24.2 ps (core), 2.4 ps (cfg) | sign-off `clocks` |
| clock slew at TT | <= 60 ps | 27.2 ps | 26.6 ps | 26.4 ps | sign-off `clocks` |
| bench runs | all pass at 0.869 ns | 12 pass, at 0.944 ns (open) | 12 pass, at 0.944 ns (open) | 12 pass, at 0.944 ns (open) | sign-off `bench` |
| bench runs at 0.869 ns, copy whose clock reads the period | all pass | 12 of 12 pass at 0.869 ns, 1,000 W beats per 1,000 cycles, no link stall, latency 13 cycles | | | `make fast-bench-period` |
| function against the standard card's | same RTL | rtl/ and models/ byte for byte | | | `make fast-rtl` |
| netlist against the RTL | equal | proved | proved | proved | sign-off `equiv`, `rtl` |
| pins, pin order, outline against the standard card's routed layout | kept | 0 changes | 0 changes | 0 changes | sign-off `frozen`, floorplan check |
| utilization (routed, taps in, fill out) | camera 50%, merge 46% | 49.4% (45.8% placed) | 45.9% (43.3% placed) | no target | floorplan check |
| SLVT share of the routed netlist | <= 28% of cells | 4.2% | 9.9% | 12.3% | `make slvt-check` |
| static IR drop | 0.7% per partition, 2.3% top | not judged (open) | not judged (open) | not judged (open) | sign-off `ir` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 99.3% / 98.3% | 100% / 100% | 99.6% / 99.0% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 100% / 95% | 100% / 90% | 100% / 100% | sign-off `mutants` |
| flat timing across the levels | >= 0 | func SS setup +15.1 ps (the merge's pick), func FF hold +5.6 ps, shift FF hold +9.3 ps; cfg_clk-only paths +466.9 ps, AXI4-Lite inputs +466.9 ps and outputs +583.2 ps at func SS | | | `make flat-timing` |
| scan chains | shift simulation | 3,671 bits | 9,474 bits | 38,907 bits through the partitions | scan check |
| standard cells, synthesized / placed | | 8,914 / 11,994 | 25,720 / 31,906 | 8,134 / 25,189; design 105,071 placed | `make cell-counts` |

Power at TT on the workload, from activity at the bench's 0.944 ns (sign-off's `power` refuses it for a 0.869 ns
mode, so these are not the fast grade's figures): camera 42.39 mW, merge 35.75 mW, top level 6.95 mW, 212.3 mW
for the whole block, beside the standard card's 212.0 mW. Dynamic power scales with frequency, so at 869 ps the
block draws up to 943 / 869 = 1.085 times that, about 230 mW (an estimate).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It places every level, proves the
camera's placed netlist equal to its RTL, runs the bench with coverage and mutants at every level and on the
final revision's camera, the bench and coverage of the customer's card at 1.2 on the top, judges each level's
constraints and taps with the sign-off command's early run, and runs the project's floorplan, scan, reset,
SLVT and IR-source checks. Beside the base's placement it lays out the fast grade's merge through placement
at 869 ps, with the early run and the floorplan check there, after comparing the fast configurations with
their generator and the fast tree's RTL with the standard card's. `.ci/run` passed on a fresh clone of
`952622e` with an empty HOME in 9 min 2 s on 15 cores (exit 0), and before that on `9ffa163` in 8 min 47 s;
`952622e` shares the configuration generators' text edits in `scripts/revision_config.py` and the revision
trees' and their sign-off runs' recipes in the Makefile, with the same generated files and commands.

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, scan flop swap, placement and chain stitching of every level |
| `make signoff` | both cards and the fast grade from a clean checkout: `signoff lock`, the standard card, release 1.0's final revision and release 1.1 to GDS and views, the customer's card's top at 1.2 by the metal-only change, the fast grade's three levels, the sign-off command at camera, merge and top of both cards and of the fast grade, the project's own checks on all three, `make handoff` and the pictures; `SIGNOFF_FLAGS=--release` makes them release runs (168 min with `-j3` on 15 cores at 1.2, before the fast grade joined); its verdicts fail while the fast grade's items are open |
| `make views` | the base's views of every level: GDS, LEF, Liberty per corner, netlist, SPEF |
| `make handoff` | one hand-off folder per card under `build/handoff/` (needs the sign-off reports; see the integration notes) |
| `make handoff-sdc` | each level's SDC of each mode written by the timer on the routed netlist, read back and compared port by port |
| `make checks` | the project's own checks: floorplan targets and frozen pins, scan chains with a shift simulation, four-state reset, SLVT share, the top's IR sources |
| `make flat-timing` | the three levels timed flat from their final netlists and SPEF, each mode at SS and FF |
| `make bump-sources` | rewrites the top's power sources in `signoff/hymettus.toml` from its routed M9 straps |
| `make cell-counts` | synthesized and placed standard cells of every level and of the whole design |
| `make pin-files` | writes the frozen pin files again from the routed layouts (done once, at the freeze) |
| `make final-views` | the final revision: its tree under `build/final`, its camera and top in the frozen outlines and pins |
| `make final-bench` | the final revision's bench, coverage and mutants on its camera |
| `make final-signoff` | release 1.0's final revision's sign-off runs (camera, merge, top) and the project's checks on it |
| `make release-views` | the customer's card at 1.1 in its tree under `build/release_1_1`: spares in the camera, the top's functional ECO with spares, views |
| `make release-signoff`, `make release-checks` | release 1.1's sign-off runs and the project's checks on it (not part of `make signoff`) |
| `make release-bench` | release 1.1's bench and coverage on the top |
| `make release12-views` | the customer's card at 1.2 in its tree under `build/release_1_2`: release 1.1's camera and merge, the top's metal-only change, views |
| `make release12-signoff`, `make release12-checks` | release 1.2's sign-off runs (camera_1_1, merge_1_1, hymettus_1_2) and the project's checks on it, with `metal-eco-selftest` |
| `make release12-bench` | release 1.2's bench and coverage on the top (in `make ci`) |
| `make fast-views` | the fast grade in its tree under `build/fast`: every level from synthesis at 869 ps in the standard card's floorplans, GDS and views |
| `make fast-signoff`, `make fast-checks` | the fast grade's sign-off runs (camera_fast, merge_fast, hymettus_fast) and the project's checks on it, with `fast-rtl`, `fast-bench-period` and the self-tests |
| `make fast-handoff` | the fast grade's hand-off folder, `build/handoff/fast` |
| `make fast-configs` | the committed fast configurations against what `scripts/fast_configs.py` writes |
| `make fast-rtl` | the fast tree's RTL and models against the standard card's, byte for byte |
| `make fast-bench-period` | every bench run at the fast period on a copy whose clock generator reads the period (stands in for the open bench item) |
| `make fast-ci` | the fast merge through placement with the early run and floorplan check (in `make ci`) |

The project needs the sign-off command `signoff`, the team's synthesis tool, router, simulator and equivalence
checker (named with their versions and steps in `tools/README.rst`), OpenROAD for the layout pictures, OpenSTA
(`sta`) for flat timing and the hand-off SDC, the Z3 solver (`z3`) for the ECO's cone comparison, Verilator,
and Python 3. Only `signoff` decides sign-off; the project's own checks cover what it does not
measure.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `camera/`, `merge/`, `top/`, and in `common/` the wrappers and the assertion enable |
| `models/` | simulation models of the memory macro and the clock-gate cell |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, test inputs and bad inputs for own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the setup, floorplan, clock and ECO scripts of each level, flat timing; `flow/eco` the release 1.1 ECO, `flow/metal` release 1.2's metal-only change, `flow/handoff` the hand-off SDC |
| `scripts/` | pin order and frozen pin files, bump feed points, SLVT share, cell counts, floorplan and scan checks, the ECO's cone comparison, the metal-only change's mapping and splice, sign-off configurations of the revisions, verdicts, hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/final/` | the final revision as patches to the base: the camera's flow settings, the RTL, the bench |
| `eco/release_1_1/` | release 1.1 of the customer's card as patches after `eco/final`: the top's RTL, the bench |
| `eco/release_1_2/` | release 1.2 of the customer's card as patches after `eco/release_1_1`: the top's RTL, the bench |
| `eco/fast/` | the standard card's fast grade as patches to the base: the clock periods, the top's second setup round |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
