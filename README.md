# Hymettus-MFA

Hymettus-MFA is the four-link line-scan camera frame aggregator of an inspection frame grabber, built in
ASAP7 at 1.06 GHz. Four camera partitions parse, unpack and buffer the lines of their 32-bit links and tag
each line with host time and the encoder count. One merge partition picks completed lines oldest first and
writes them into per-camera rings in host memory through a 128-bit AXI4 write master, short lines between the
bursts of long ones and each camera's lines in order, and sends one 128-bit descriptor per line on an
AXI4-Stream. The top holds the AXI4-Lite register file, the host-time counter on its own clock, the
quadrature encoder decoder and the bus register slices. The camera is hardened once and placed four times.
Two revisions share the outlines and pins: the base, on the standard card, and the final revision, on the
customer's card, whose camera adds a second window and 2:1 binning and whose top adds ENC_INDEX_COUNT and
ENC_CTRL[3] (releases 1.1 and 1.2) and spare cells. The fast grade is the standard card closed with core_clk
at 869 ps (1.15 GHz) in the same outlines and pins (release 1.3, not released). Releases 1.4 and 1.5 repair the
merge's write order on both cards and the fast grade; release 1.5 is built and judged in record runs, not released.

![The customer's card's routed top at release 1.5: four cameras and the merge above the south pins](runs/release_1_5_customer_top.png)

The standard card's routed top at release 1.5 is `runs/release_1_5_standard_top.png`, the fast grade's at
release 1.3 `runs/release_1_3_top.png`.

The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`, the integration
notes with the hand-off `doc/integration.rst`, the review table `doc/design_review.rst` and the release note
`doc/release.rst`. Run records are in `runs/`.

## Status: release 1.5 built and judged in record runs, not released

Figures in this section and the tables below come from the record sign-off runs of release 1.5 (run record
`runs/release_1_5.rst`, rows in `runs/signoff.csv`) and from the project's checks on the same build, unless
their source says otherwise. Every level of both cards ran on commit `3f7fe7e`; the commits after it change
the bench's workload run (`9c851e6`, see Open), records and documents. The cameras' layouts did not
change, but their sign-off bench is the whole block's, so they were judged again. No release run of this state
was made.

- **The repair.** Lines waiting behind a long line filled the merge's shared 16-entry line queue, and a full
  queue stopped every camera's picks, so cameras of short lines at link rate dropped lines (593 of 10,434 in
  case A of the link-rate run, 128 on the two short-line cameras of case B). Each camera now has its own queue
  of eight picked lines, and short lines take turns ahead of long lines, which go by size (at most 64 rows,
  at most 256, longer), the line under way written to its end (*Hymettus-MFA interface*, sections Line order
  and Write order). Case A now loses no line, case B none on the short-line cameras, and every other run
  passes as before. The merge's ID reads 0x4D524703.
- **Standard card: SIGNOFF PASS in record runs** at the camera (28 items), the merge (28) and the top (29).
  The top is laid out again on the new merge, with no cells besides end caps in the channels between the
  partitions, whose mouths had overflowed global routing.
- **Customer's card: SIGNOFF PASS in record runs** at camera_final (28 items), merge_final (27) and
  hymettus_final (29). The merge is the standard card's database. Release
  1.1's ECO (`release_1_1.mk`, `flow/eco`) and release 1.2's metal-only change (`release_1_2.mk`,
  `flow/metal`) stay in the tree outside the build and CI; they run at commits `675c9d7` and `3a31583`.
- **Flat timing passes on both cards.** The port budgets now count from the top's reference registers, as at
  sign-off (integration notes, section Pins), and the customer's card's FF hold, which missed by 9.3 ps on
  link 3's inputs at release 1.4, reads +5.6 ps (func) and +8.9 ps (shift), worst inside the merge.
- **Fast grade: laid out again, not judged.** `make handoff` lays the fast grade out again on the release 1.5
  merge (merge +17.0 ps and top +31.8 ps setup at the router), but no sign-off run was made of it. Its figures below, and its record runs of release 1.4
  (`53fab84`: camera_fast, merge_fast and hymettus_fast SIGNOFF OPEN on bench, power and IR, and levels at
  the top), predate the repair. Its nine open items stand (`signoff/pending`): the bench's clock generator
  still reads its period before `+period_ns` is applied.
- **Not released.** No release run was made of release 1.5: `make signoff`'s verdicts fail while the fast
  grade's items are open, and a release run of the two cards alone was not made. Releases 1.0 (`b92b99b`), 1.1
  (`675c9d7`) and 1.2 (`3a31583`) are rebuilt as signed off by cloning their commit and running `make -j3
  signoff SIGNOFF_FLAGS=--release` beside the locked limits.
- **Open** in `signoff/pending`: mutants that survive while the bars pass (camera 93; merge 15, 93 and 106; top
  24 and 29), each with its reason, and the fast grade's nine items. Top mutant 101 (the long-line turn pointer
  stuck) survived the record runs; the workload run now checks that long lines take turns (`9c851e6`) and
  catches it in the bench's mutant run, but sign-off was not run again after that check.
- **Weak points.** Hold at FF is thin in the merge (+3.9 ps at sign-off, +5.6 ps flat on a scan input of a
  head entry) and the customer's camera (+4.6 ps). A camera's own short lines behind its own long line are
  dropped for space once its 24 tags and eight queue entries are full (case B: camera 1 drops 107, against 64
  before the repair). At link rate, four links of one-pixel lines lose lines once B comes 26 or more cycles
  after a burst's last W beat (integration notes). The memories have a typical timing view only.
- **Cell counts** (placed standard cells without fill, decap and taps, `make cell-counts`): standard card
  4 x 12,021 + 31,198 + 24,803 = 104,085; customer's card 4 x 13,490 + 31,198 + 25,004 = 110,162 besides 768
  spare cells, against the first estimate of about 115,000, which is corrected, not met (specification,
  Levels and sizes).

## Targets and measured results

Slow corner SS (0.63 V, 100 C) with 5% OCV, fast corner FF, extracted parasitics, at the sign-off command, from the
record runs of release 1.5 (every level of both cards on `3f7fe7e`) and the project's checks on the same build. Where
a cell holds two figures, the first is the standard card's and the second the customer's card's; the merge is one
database on both cards, judged in each card's tree.

| Target | Limit | camera, standard / customer | merge, standard / customer | top, standard / customer | Source |
|---|---|---|---|---|---|
| core_clk setup slack at SS | >= 0 at 943 ps | +85.0 ps / +63.9 ps | +33.2 ps | +31.0 ps / +88.4 ps | sign-off `slack` |
| hold slack at FF | >= 0 | +6.9 ps / +4.6 ps | +3.9 ps | +17.1 ps / +17.0 ps | sign-off `slack` |
| hold slack at SS | >= 0 | +27.5 ps / +20.7 ps | +17.0 ps | +53.4 ps / +52.5 ps | sign-off `slack` |
| scan shift mode (100 MHz), setup | >= 0 | +4.64 ns / +4.64 ns | +4.56 ns | +656.6 ps / +662.6 ps | sign-off `slack` |
| uncertainty, derates, port budgets | 30/8 ps, 5% (10% SRAM), 380/470/850 ps | met | met | met | sign-off `sdc` |
| lines lost at link rate behind long lines | none on a camera whose lines can be written | 0 of 11,064 (one-pixel lines beside a 4,096-pixel line), 0 of 1,848 (16-pixel), 0 of 10,434 (case A), 0 on cameras 0 and 3 in case B (camera 1 drops 107 of its own lines behind its own long line), on both cards | | | bench `mixed_lengths` |
| line latency, contention-free | <= 16 cycles | 13 / 13 | | | bench `latency` |
| W beats per 1,000 cycles, all links at one beat per cycle | >= 990 | 1000 / 1000 | | | bench `workload` |
| ENC_INDEX_COUNT, ENC_CTRL[3], ID | specification, Releases 1.1 and 1.2 | | | standard reads 0 and 0x48594D01; customer's 0x48594D03, index on either edge | bench `registers`, `encoder_*` |
| spare cells | about 1% of placed cells | 0 / 132 (11 groups), all left | 0 | 0 / 240 (20 groups), all left | `make cell-counts` |
| utilization (routed, taps in, fill out) | camera 50% base, about 54% final; merge 46% | 49.5% / 53.5% | 43.6% | no target | floorplan check |
| outline | camera 1:2, top 2:1, frozen | 71.71 x 144.72 um, both | 120.10 x 144.72 um | 466.99 x 235.44 um, both | sign-off `goals`, floorplan check |
| pins against the frozen pin files | identical on both cards | 489, 0 differ | 1,528, 0 differ | 753, 0 differ | floorplan check, sign-off `frozen` |
| channels between partitions | <= 12 um | | | 9.94 um | floorplan check |
| SLVT share of the routed netlist | <= 28% of cells | 2.9% / 3.4% | 9.1% | 7.3% / 15.4% | `make slvt-check` |
| static IR drop | 0.7% per partition, 2.3% top | 0.37% / 0.32% | 0.53% | 1.13% / 1.13% (fed at the bump pads) | sign-off `ir` |
| clock insertion / skew at SS, ps | port registers within 5% of the mean | 172.5 / 22.0, port 12.7; 161.9 / 24.3, port 13.7 | 187.8 / 31.3, port 15.3 | 431.0 / 44.2, port 21.0; 384.8 / 39.9, port 19.5 | sign-off `clocks` |
| scan chains | <= 909 flops each | 6, longest 579 / 589 | 12, longest 695 | 6 own and 36 through the partitions, longest 661 / 669 | scan check, shift simulation |
| routing layers | M1-M6 partitions, M1-M7 top | met | met | met | sign-off `routing` |
| DRC, LVS | none beyond a stock block's | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| coverage, lines and branches | >= 90% | 98.8% / 97.7%; 99.4% / 98.6% | 100.0% / 100.0%; 100.0% / 100.0% | 99.4% / 98.9%; 99.6% / 99.1% | sign-off `coverage` |
| mutants caught, all / control draw | 85% of 30, 70% of 20 | 100.0% / 95%; 100.0% / 95% | 96.7% / 90%; 96.7% / 90% | 93.3% / 95%; 93.3% / 95% | sign-off `mutants` |
| flat timing across the levels | >= 0 | func SS setup +26.2 ps, func FF hold +5.6 ps, shift FF hold +8.5 ps / func SS setup +26.2 ps, func FF hold +5.6 ps, shift FF hold +8.9 ps (worst hold on both cards inside the merge) | | | `make flat-timing` |
| standard cells, synthesized / placed | first estimate about 115,000 placed | 9,085 / 12,021; 9,640 / 13,622 with spares | 25,222 / 31,198 | 8,150 / 24,803; 8,324 / 25,244 with spares | sign-off figures, `make cell-counts` |

Power on the workload at the typical corner: camera 42.36 mW (standard) and 42.45 mW (customer's), merge 36.14 mW, most of it the
memories' Liberty power; the whole block draws 212.36 mW (standard) and 212.72 mW (customer's). The memory timing rests on the kit's
typical view only, so every memory path figure is an estimate. `make handoff` wrote the three hand-off folders again from these
layouts (the hand-off SDC comparison passed its twelve cases on each card).

### Fast grade at 869 ps, before the repair

These figures predate releases 1.4 and 1.5: record runs of `camera_fast`, `merge_fast` and `hymettus_fast` on
commit `c0645ca`, with the merge of release 1.3 (verdict SIGNOFF OPEN at each level, open only on the bench's clock
period and what follows from it), and the project's checks on the same build (`runs/release_1_3.rst`). The fast
grade's layouts of release 1.5, built by `make handoff` on `3f7fe7e` (merge +17.0 ps setup at the router, top +31.8
ps after its ECO round, the router's figures), were not judged by sign-off, and its hand-off folder carries the
sign-off reports of release 1.4's record runs (`53fab84`). Same corners, derates and limits as above.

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
final revision's camera, the bench and coverage of the customer's card on its top, judges each level's
constraints and taps with the sign-off command's early run, and runs the project's floorplan, scan, reset,
SLVT and IR-source checks. Beside the base's placement it lays out the fast grade's merge through placement
at 869 ps, with the early run and the floorplan check there, after comparing the fast configurations with
their generator and the fast tree's RTL with the standard card's. `.ci/run` passed with an empty HOME on a fresh
clone of `3f7fe7e` in 23 min 5 s and on a clone of the same tree as `9c851e6` in 18 min 21 s, on 15 cores beside
sign-off runs (exit 0 both), and alone on a fresh clone of `1bbe752` in 14 min 20 s (exit 0); the commits after
`9c851e6` change records, documents, `signoff/pending` and, in `1a6d101`, only the form of the flat-timing recipe
(the same commands).

| Target | What it does |
|---|---|
| `make placed` | synthesis, floorplan, scan flop swap, placement and chain stitching of every level |
| `make signoff` | both cards and the fast grade from a clean checkout: `signoff lock`, the standard card, the customer's card (the final revision) and the fast grade to GDS and views, the sign-off command at camera, merge and top of each, the project's own checks on all three, `make handoff` and the pictures; `SIGNOFF_FLAGS=--release` makes them release runs; its verdicts fail while the fast grade's items are open |
| `make views` | the base's views of every level: GDS, LEF, Liberty per corner, netlist, SPEF |
| `make handoff` | one hand-off folder per card under `build/handoff/` (needs the sign-off reports; see the integration notes) |
| `make handoff-sdc` | each level's SDC of each mode written by the timer on the routed netlist, read back and compared port by port |
| `make checks` | the project's own checks: floorplan targets and frozen pins, scan chains with a shift simulation, four-state reset, SLVT share, the top's IR sources |
| `make flat-timing` | the three levels timed flat from their final netlists and SPEF, each mode at SS and FF |
| `make bump-sources` | rewrites the top's power sources in `signoff/hymettus.toml` from its routed M9 straps |
| `make cell-counts` | synthesized and placed standard cells of every level and of the whole design |
| `make pin-files` | writes the frozen pin files again from the routed layouts (done once, at the freeze) |
| `make final-views` | the customer's card in its tree under `build/final`: the base with the final revision's and releases 1.1 and 1.2's RTL and bench patches, its camera and top in the frozen outlines and pins with spare cells, and the base's merge |
| `make final-signoff`, `make final-checks` | the customer's card's sign-off runs (camera_final, merge_final, hymettus_final) and the project's checks on it |
| `make final-bench`, `make final-bench-top` | the customer's card's bench with coverage and mutants on its camera, and with coverage on its top (both in `make ci`) |
| `make final-handoff`, `make final-pictures` | the customer's card's hand-off folder `build/handoff/final`, and its routed top and camera as pictures |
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
| `flow/` | Tcl flow library and the setup, floorplan and clock scripts of each level, the top's timing ECO round, flat timing; `flow/eco` the spare-cell stage of the customer's card (`spares.tcl`) beside release 1.1's ECO, `flow/metal` release 1.2's metal-only change, `flow/handoff` the hand-off SDC |
| `scripts/` | pin order and frozen pin files, bump feed points, SLVT share, cell counts, floorplan and scan checks, the ECO's cone comparison, the metal-only change's mapping and splice, sign-off configurations of the revisions, verdicts, hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/final/` | the final revision (the customer's card) as patches to the base: the camera's flow settings, the RTL, the bench; its tree applies `eco/release_1_1` and `eco/release_1_2` after them |
| `eco/release_1_1/` | release 1.1 of the customer's card as patches after `eco/final`: the top's RTL, the bench |
| `eco/release_1_2/` | release 1.2 of the customer's card as patches after `eco/release_1_1`: the top's RTL, the bench |
| `eco/fast/` | the standard card's fast grade as patches to the base: the clock periods, the strip above the top's partition row |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
