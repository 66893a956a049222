Hymettus-MFA design review
==========================

The plan was reviewed against the requirements before any design work, by working concrete
cases through it. Findings R1 to R14 come from that review. The revised plan was reviewed
again, and its cases are S1 to S5. The final revision's write-packing plan was reviewed the
same way, and its cases are F1 to F11. So was the plan of release 1.1, a functional ECO with
spare cells on the customer's card, with cases E1 to E4, and the plan of release 1.2, a
metal-only change on those spares, with cases M1 to M4. Every finding has a fix in
*Hymettus-MFA specification*, and those that change what is seen at the ports also in *Hymettus-MFA
interface* or *Hymettus-MFA integration notes*. Bench runs are named by their ``+test``
argument, sign-off checks by their names. The final revision's two runs ride in the chained
entries ``+test=time_wrap:final_windows`` and ``+test=reset_both:final_window_write`` of its
bench, which pass on its RTL with coverage and mutants of its camera (make final-bench).
Release 1.1's two runs ride in ``+test=axi_errors:encoder_index`` and
``+test=reset_core:encoder_index_reset``, and release 1.2's three in
``+test=mixed_lengths:encoder_falling``, ``+test=host_stall:encoder_falling_write`` and
``+test=reset_ts:encoder_falling_reset``, of the customer's card's bench, which the final
revision's tree now holds (make final-bench-top).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line latency was counted as 14 cycles but left out a top flop on every partition port
       that the plan also placed. The tag path took 18 cycles, 19 with a separate head-buffer
       write, against 16.
     - serious
     - No second flop on partition ports. The south slice feeds the camera input register,
       the merge input register is the head buffer, and the tag is pushed with the last row
       write. 13 cycles.
     - ``+test=latency`` (``line_latency_cycles`` at most 16, short and 4,096-pixel lines on
       every camera)
   * - R2
     - ``cfg_clk`` was divided inside the block, with its phase set by reset release. An
       outside AXI4-Lite master on its own divided clock could sit on the other phase,
       leaving 93 ps of a 1,036 ps budget both ways.
     - serious
     - ``cfg_clk`` comes from the chip's clock generator on its own port and is a generated
       clock of ``core_clk`` there. The cfg tree is balanced against the core flops it talks
       to.
     - ``slack`` and ``sdc`` on the top in ``func`` at both corners, and every bench run,
       which drives ``cfg_clk`` as ``core_clk`` divided by two
   * - R3
     - A head was eligible only with staging room for its whole line. A 4,096-pixel line
       filled staging, W idled 9 to 14 cycles per line (973 to 985 beats per 1,000 against
       990), and short lines from three cameras kept camera 0's long line from ever being
       picked.
     - serious
     - Staging is reserved per row at grant time, counting rows in flight. The pick checks
       only ring room and a descriptor entry.
     - ``+test=workload`` (``write_beats_per_kcycle`` at least 990), ``+test=mixed_lengths``
   * - R4
     - AW, W and descriptor beats crossed registered stages on plain flops. When ready fell,
       beats in flight overwrote a full slice, one for a one-cycle stall and up to four for
       longer.
     - serious
     - Every valid and ready pair that crosses a registered stage has a skid buffer deep
       enough for its ready loop, or runs on credits.
     - ``+test=host_stall``
   * - R5
     - ``core_rst_n`` alone 100 beats into a 256-beat burst left the burst open. The
       interconnect would take the next line's beats as its rest, and 32 outstanding
       responses would underflow the counter.
     - serious
     - ``core_rst_n`` is the reset of the links, AXI4, descriptor and AXI4-Lite interfaces in
       the AXI sense, and the attached logic resets with it.
     - ``+test=reset_core``
   * - R6
     - A ts reset or a time load changes many Gray bits in one ts edge, so the core could
       capture a value that is neither old nor new (0x1_0000_0000 read as 0x1_FFFF_FFFF).
     - serious
     - ``time_valid`` falls one ts cycle before the jump and rises one after, crosses beside
       the Gray bits, and the core view holds while it is low. Lines in that window carry a
       status bit.
     - ``+test=reset_ts``, ``+test=time_wrap``, ``crossings``
   * - R7
     - A head that waited more than 2^31 ticks (8.6 s, behind a full ring) ranked as the
       newest, starving its camera for up to 17 s. Heads from before a ts reset ranked wrongly
       too.
     - moderate
     - A head is aged by a registered compare at 2^30 ticks or by an epoch change, and aged
       heads win.
     - ``+test=time_wrap``
   * - R8
     - Two final-revision windows were unbounded. Overlapping or two full-width windows give
       a 6,144-pixel or 16 KB line that the frozen merge's 512 staging rows and 14-bit length
       cannot take, and overlap doubles the packer's rate.
     - serious
     - A stored line is at most 4,096 pixels in both revisions. Overlapping windows are a
       window error.
     - ``+test=final_windows`` (windows sharing a column after clipping, two windows
       covering a 4,096-pixel line)
   * - R9
     - The 128-bit descriptor could not hold 64-bit time, 32-bit encoder count, length,
       status and a useful ring address (6 bits left).
     - moderate
     - Fixed layout: time bits 47:0, encoder count 32, ring offset in rows 24, length 14,
       camera 2, status 8.
     - every run checks each descriptor field against the model
   * - R10
     - A register request held for two core cycles was seen twice. A W1C was applied twice
       and could clear an event that arrived in between, and a one-cycle response on an odd
       core edge was missed.
     - moderate
     - Exactly one core-cycle request per access, and the response is held until the next
       ``cfg_clk`` edge.
     - ``+test=registers``
   * - R11
     - With chains near 1,000 flops at base, the final revision's 8% more logic overflows
       them after the pins are frozen.
     - moderate
     - Chains are sized for 1.1 times the base flops (at most 909 per chain) before the pin
       freeze.
     - scan check script (chain lengths and shift simulation) on both revisions
   * - R12
     - Outlines were sized from synthesized area while utilization is measured on the layout.
       Scan, tree, repair and hold buffers grow cell area 8 to 24%, so the base read 57 to 65%
       and the final 61 to 70%.
     - serious
     - Utilization is measured on the routed database. First outlines come from the placed
       and repaired area with an allowance, confirmed on the first routed pass.
     - utilization script on every routed run of both revisions
   * - R13
     - A top flop beside every partition input register made about 1,780 short hold paths,
       with partition flops clocked up to 85 ps after the top's.
     - moderate
     - R1 removes most of them. Each partition's insertion delay is a budget, and the top
       clocks its boundary flops at that arrival.
     - ``slack`` (hold at both corners), ``clocks``, flat timing script, skew and insertion
       script
   * - R14
     - The top's 2.0% share of IR drop had no margin at 1.1 to 1.5 W/mm2 with one source
       point per bump.
     - moderate
     - Split of 0.7% per partition and 2.3% at the top. The top is fed along the M9 straps
       under each bump pad.
     - ``ir`` at every level
   * - S1
     - A descriptor leaves before its line's data is written, so software that reads the
       line on the descriptor can read old memory.
     - serious
     - RING_DONE per camera in the merge. Software waits until it has passed the line.
     - ``+test=ring_wrap``, ``+test=host_stall``
   * - S2
     - A head buffer of two tags runs dry inside the 7-cycle credit loop, so a camera with
       queued tags is skipped while another camera is picked.
     - moderate
     - ``HEAD_DEPTH`` is 8, more than the loop.
     - ``+test=workload``, ``+test=mixed_lengths``
   * - S3
     - Cameras did not see ``time_valid`` or the epoch, tags carried no epoch, and the merge
       could not tell a head taken before a jump from one taken after.
     - serious
     - Cameras get ``time_valid`` and ``time_epoch``, tags carry the epoch, the merge gets
       host time bits 31:0 and the epoch, and a stale epoch ages a head.
     - ``+test=time_wrap``, ``+test=reset_ts``
   * - S4
     - Skew between the ``core_clk`` and ``cfg_clk`` ports was not bounded, and it falls
       straight on the single-cycle paths between the two domains.
     - serious
     - The constraints add 20 ps of uncertainty between ``core_clk`` and ``cfg_clk`` in both
       directions. The integration notes require the two ports to arrive within 20 ps at every
       corner.
     - the constraint, timed by ``slack`` and ``sdc`` on the top, and the integration
       requirement
   * - S5
     - Binning did not say how pixels pair in a window with an odd pixel count.
     - moderate
     - Pairs are formed within each window from its first column, and an unpaired last pixel
       is dropped.
     - ``+test=final_windows`` (odd windows binned, windows meeting inside a beat)
   * - F1
     - The plan made a window 1 left of window 0 a window error, a drop case that neither the
       requirements nor the architecture allow. Width 16 with windows [11, 15] and [3, 6],
       disjoint and 9 pixels, was dropped and counted.
     - serious
     - Enabled windows are a set. The register unit sorts them by first column, so stored
       pixels are in column order whichever register holds the left one. The only
       two-window error is a column shared after clipping.
     - ``+test=final_windows`` on both formats (9 pixels and 18 bytes, binned 4 pixels and
       8 bytes, the same with the registers swapped, [0, 10] with [10, 20] and equal first
       columns each a window error)
   * - F2
     - With one window or none, window 0's raw bounds loaded the column distances. Width 8
       Mono10p with WINDOW0 = [0, 100] kept padding column 8 and deposited 2 rows against 1
       reserved, breaking the next line. Binning with no window and a stale WINDOW0 = [5, 10]
       stored wrong pairs with the right count.
     - serious
     - With one window both bound pairs are that window, and with none both are the whole
       line, so no lane lies in two windows and every loaded bound is below 4,096.
     - ``+test=final_windows`` (both cases, the line after the first one intact, and
       WINDOW0 = [0, 5000] on 4,096 pixels), and the assertion of ceil(n / 8) rows per line
       in every run
   * - F3
     - The interface, from which the testbench is written, defined window 0 only, and its
       window error left out overlap, window 1, binning and lines of 0 pixels. The
       specification held two lists of window errors.
     - serious
     - The interface gives the final revision's windows, order, clipping, binning and every
       window error, including ERR_WINDOW with no window enabled. The specification keeps one
       list, by where each error is found.
     - reference model rebuilt from the interface and run on ``+test=final_windows`` and
       ``+test=final_window_write``, every line, counter and descriptor compared
   * - F4
     - No bench run covered the second window or binning, so the new unpack and window logic
       would reach mutants and coverage untested.
     - serious
     - Two final-revision runs on both formats and every camera, with directed cases for
       F1 to F10, every window error and a workload stretch with two windows.
     - ``+test=final_windows``, ``+test=final_window_write``. The camera's mutant run with no
       survivor in the unpack or window stage. A binned 4,096-pixel line against the latency
       goal of 16, and windows [0, 2047] and [2048, 4095] against 990 W beats per 1,000
       cycles and no link stall
   * - F5
     - In the base, the window registers load one cycle before the span computed from them.
       With WINDOW0 = [0, 99] on width 2,000 lines, WINDOW0_LAST written to 999 just before a
       header gave a line 13 reserved rows and 125 written, and the camera's later lines were
       read from the wrong rows.
     - serious
     - The base parser copies the window bounds and enable together with the span, so a
       header uses the old or the new settings whole. The final revision loads all line
       settings together (F6). Software changes windows with CTRL.enable at 0 (F9).
     - ``+test=registers`` on the base, whose window-write race fails on the earlier RTL from
       camera 3's line 13 on and passes with the fix, and ``+test=final_window_write`` on the
       final revision
   * - F6
     - K was to load from the values being written, through decode, next-value select and a
       three-input sum estimated at 750 ps, against a base header path that already takes
       about 790 ps of 943. Its fallback changed the cycle from which writes apply.
     - moderate
     - Window writes apply from cycle r+2. The window registers load at edge r+2 and the line
       settings, K and the error bit one edge later from the stored registers. CTRL still
       applies from r+1.
     - ``+test=final_window_write`` (headers at the camera's link port in cycles r, r+1 and
       r+2 see old, old and new settings), the assertion that the line settings follow the
       window registers, and the setup slack of that path in the camera's sign-off
   * - F7
     - The binned count "less 1 when X is even and f is odd" read as part of K. Width 20 with
       WINDOW0 = [3, 7] binned reserved 4 pixels for 2 stored, and width 16 with [15, 16]
       stored 2 pixels instead of a window error.
     - moderate
     - n = floor(X / 2) - K - c, with c defined at the header and applied as the borrow of
       its subtractor.
     - ``+test=final_windows`` (byte length 4, and a window error)
   * - F8
     - Window 1 alone was ignored. WINDOW_CTRL = 0b010 with WINDOW1 = [10, 19] stored whole
       4,096-pixel lines, filling the buffer and ring 400 times faster, with nothing to tell
       software.
     - moderate
     - Window 1 alone is the line's only window (F1).
     - ``+test=final_windows`` (width 100 stores 10 pixels, 20 bytes, status bit 2 set)
   * - F9
     - A new window setting takes up to five writes, and lines between them use a mix that
       stores columns of neither setting or counts window errors during normal
       reconfiguration.
     - moderate
     - The interface and the integration notes give the procedure, with CTRL.enable written
       to 0 before the window writes and to 1 after. Otherwise mixed lines are possible, each
       consistent with the registers at its header.
     - ``+test=final_window_write`` (with the procedure no window error and every line old or
       new, without it every line consistent with the registers at its header)
   * - F10
     - Tag status bit 2 followed WINDOW_CTRL[0] only and was undefined for two windows,
       window 1 alone and binning without a window.
     - moderate
     - Bit 2 is 1 when at least one window applies to the line, and bit 3 is WINDOW_CTRL[2]
       at the header beat. The merge passes them unchanged to descriptor bits 122 and 123.
     - ``+test=final_windows`` (status bits and byte length for window 0, both windows,
       window 1 alone, binning without a window, window 0 binned)
   * - F11
     - The plan did not say whether the final camera is re-implemented or changed by an ECO.
     - minor
     - The camera is re-implemented in its frozen outline with the base's pin file, because
       the change spreads over the parser, the unpacker and the registers.
     - pin identity script on both revisions, utilization script on the final routed camera,
       the camera's sign-off with its die-area goal
   * - E1
     - Synthesis maps plain flops and scan flops come in the floorplan stage, so the ECO's 32
       new flops would arrive unscanned and the spare scan flops unchained, and the project's
       scan and floorplan checks would fail.
     - serious
     - The ECO swaps each new flop to the scan flop of its drive and threshold, stitches it
       behind the nearest flop of its clock in that flop's chain, and repairs hold in shift
       mode on the changed scan nets in a round of its own. Spare flops stay off the chains
       and the clock tree, and the scan and floorplan checks exempt ``spare_*`` by name.
     - scan check with shift simulation and floorplan check on release 1.1's camera and top
       (``make release-checks``), sign-off shift mode at 1.1's top, and
       ``tests/cases/checks/scan/camera_unchained_flop.def``, which fails
   * - E2
     - The new ID and read-multiplexer input change the fan-in of every ``s_axil_rdata``
       flop, and the old cone's gates become dead, each a removed start cell that a frozen
       placement check fails. Resized start cells could shift, and a change to the shared ECO
       procedure would change the base top's routed stage.
     - serious
     - The ECO writes the names of the cells it removes, and the 1.1 configurations list them
       under ``except`` with the reason (``scripts/release_configs.py``). Start cells are kept
       from optimization in the repair rounds, so none is resized. The ECO's procedures are
       new files in ``flow/eco``, and the base and release 1.0 stages are unchanged.
     - sign-off ``frozen`` at release 1.1's camera and top, and make's byte comparison of the
       merge with the base
   * - E3
     - With clear on index and the index on an A edge the clear wins over that cycle's step,
       so a capture of the count reads 4,095 and 4,096 by turns on a 1,024-line encoder.
     - moderate
     - ENC_INDEX_COUNT takes the count with the cycle's step and before any clear, as the
       specification's section Release 1.1 and the interface state.
     - ``+test=axi_errors:encoder_index`` (index on an A edge, on a B edge and between edges,
       both directions, clear on index on and off, a 1,024-line encoder over four turns)
   * - E4
     - The plan asked for a cfg reset alone, which does not exist: ``core_rst_n`` resets both
       domains.
     - low
     - The specification states that ``core_rst_n`` clears the register in both domains, and
       the interface what the first accepted read after it returns (0, with
       ``encoder_index`` held high through the reset).
     - ``+test=reset_core:encoder_index_reset`` (read in the first accepted cycle after
       reset with the index pin high, reset during traffic)
   * - M1
     - The plan let the change connect spares and change nothing else of the netlist. The edge
       select must sit between the two filtered index levels and the gate that forms
       ``index_rise``'s D, and the read-back and the ID's new bit must enter the cones of
       ``s_axil_rdata[3]`` and ``[0]``, so existing gate inputs must move to spare outputs.
       Without that, equiv and rtl against the patched RTL fail, and a spare output joined to a
       driven net fails structure.
     - serious
     - The mapping stage moves the six gate inputs that must take a spare's output (the index
       gate's B and C, A2 and A3 of ``s_axil_rdata[3]``'s and of ``s_axil_rdata[0]``'s next
       state gates) off their old nets and writes every connected or moved pin with its old
       and new net (``eco12_pins.txt``). Each existing net that it names is checked first by
       its driver, loads and function (``scripts/metal_eco_plan.py``).
     - sign-off ``equiv``, ``rtl`` and ``structure`` on 1.2's top; the pin list in the run
       record *Release 1.2*; ``make metal-eco-selftest``, whose wrong nets fail the plan
   * - M2
     - Nets that lose pins (the used groups' tie nets and the old nets of moved inputs) were
       not counted among the change's nets, so their held wiring would still land on the freed
       pins: two nets on one pin, shorts in routing, and the pins found on the tie net by lvs.
     - serious
     - Every net that gains or loses a pin is a change net (28). A net that loses a pin, and
       every new net, is routed again whole, so no wire is left on a freed pin. A net that only
       gains pins keeps its wiring and gets a branch. Every other net is held as special
       wiring in the routing session, and the splice takes only the change nets' wiring.
     - sign-off ``routing``, ``lvs`` and ``frozen`` (``nets_rerouted`` equal to the change's
       28 nets) on 1.2's top
   * - M3
     - A new branch of a register file's clock to a far spare flop can break the clock slew
       limit at TT or move a leaf's arrival and fail hold at FF (+15.6 ps at 1.1's top).
     - moderate
     - The flop's clock is taken from ``clknet_2_0__f_cfg_clk``, the net above four cfg
       leaves, through group 16's spare buffer 6 um from the tree's buffer, and no leaf's own
       wires change. The first trial read the clocks check (TT slew included) and hold at FF.
     - sign-off ``clocks`` and hold at FF on 1.2's top; the first trial in the run record
       (hold +9.3 ps at FF on the new flop's path to ``index_rise``)
   * - M4
     - The change's endpoints lie in the top's most crowded box (590 gcells over capacity at
       1.1's first global route). With every other net held, detailed routing can leave opens
       or markers, or climb through M4 to M6 so that ``layers`` cannot hold them.
     - moderate
     - The mapping was routed in the scratch session before the groups were chosen. Group 07,
       inside the box, left 212 markers, and gate pins of the read cone's OR walled in by held
       wires left more; the change takes groups 16 and 15 outside the box, and joins the read
       cone at a gate above it. It is routed on M2 to M5, and ``layers`` holds V5 to V9, M6 to
       M9 and Pad.
     - sign-off ``routing``, ``drc`` and ``frozen`` layers on 1.2's top; the ten trials in the
       run record *Release 1.2*


Release 1.3
-----------

The fast grade of release 1.3, the standard card closed at 869 ps (*Hymettus-MFA
specification*, section Fast grade), was checked in the same way against the project at
release 1.2, with every budget computed again at 869 ps. That check found no serious fault, and
its cases are G1 to G8. The first sign-off bench run of the fast grade found one more, which
blocks the release (below the table). Sign-off runs are named by their configuration, and the
bench runs of the fast grade are the standard card's runs, given a period of 869 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first port figures at 869 ps left out the 30 ps of setup uncertainty, giving 489 ps
       after a link input and 399 ps before an AXI4 output against 459 and 369 ps. They also
       took 74 ps from every path, while paths on ``cfg_clk`` alone and the AXI4-Lite ports
       lose 148 ps, with 858 ps left each way instead of 1,006.
     - moderate
     - The budgets are derived again by the rule of section Boundary timing, uncertainty
       included, for the top's edge and the partitions. Flat timing reports ``cfg_clk``-only
       paths and the AXI4-Lite ports apart.
     - ``sdc`` and ``slack`` on ``hymettus_fast`` in ``func``; ``make flat-timing`` in the fast
       tree at SS, whose lines ``FLAT func SS cfg_clk_only``, ``axi4_lite_inputs`` and
       ``axi4_lite_outputs`` report those paths apart (``flow/lib/flat_timing.tcl``)
   * - G2
     - The outlines are frozen and the utilization ceilings stand. The standard card's routed
       camera has about 21 um2 of cells left under its 50% and the merge about 84 um2 under
       its 46%. Row counts stored beside the head buffer's lengths (10 bits, 8 entries,
       4 cameras, so 320 scan flops and about 117 um2) alone would put the merge at 46.3%.
     - moderate
     - The ceilings stand. Timing fixes are area-neutral first (a threshold swap, a row count
       stored in place of the length bits it replaces), each carries an area estimate, and
       utilization is read at every trial placement.
     - floorplan check (``scripts/check_floorplan.py``) on each fast level after global
       placement, in CI for the merge (``make fast-ci``), and on the routed layouts: camera
       45.8% placed and 49.4% routed, merge 43.3% and 45.9% (run record *Release 1.3*)
   * - G3
     - A bench item that failed on the fast grade could stand in ``signoff/pending`` with its
       figure while the release runs give SIGNOFF PASS. A release run allows nothing open, so
       one such entry blocks the release.
     - moderate
     - A bench failure on the fast grade is a defect of the fast grade, fixed in its patches or
       flow. Until then it is listed with its figure, and the grade is not released.
     - release runs of ``camera_fast``, ``merge_fast`` and ``hymettus_fast``
   * - G4
     - Nothing showed that a patched fast grade keeps the standard card's function cycle for
       cycle. ``equiv`` and ``rtl`` compare a netlist with its own RTL, and the bench bounds
       latency and checks content and order. A pick that samples RING_READ one cycle late
       delays AW and ``desc_tvalid`` by a cycle after a RING_READ write and passes every run.
     - moderate
     - The fast grade has no RTL patch. A later one must be shown equal to the standard card's
       RTL at every port in every cycle, by the equivalence checker where the registers
       correspond and otherwise by running both RTLs in lockstep, and no register moved by hand
       is declared as retimed.
     - ``make fast-rtl``, the byte comparison of the fast tree's RTL and models with the
       standard card's (and its self-test on a changed pick)
   * - G5
     - CI's bench script gave every run ``+period_ns=0.943``, so CI never simulated the fast
       grade's period.
     - low
     - The script takes the period from the design description.
     - ``tools/sim/bench.sh``, which reads the period from ``designs/hymettus.json`` (0.869 in
       the fast tree's copy); ``make fast-bench-period``, whose runs print the period they ran at
   * - G6
     - ``MAX_OUTSTANDING_BURSTS`` was sized from a round trip of "32 cycles (34 ns)", two units
       that do not agree (32 cycles are 30.2 ns at 943 ps). Held in time, 34 ns would be
       39 cycles at 869 ps, and single-beat bursts would reach 32 / 39 = 82% of one write per
       cycle.
     - low
     - The round trip is stated in core cycles only, the unit in which the AXI4 port and the
       bench's host model count it, and checked at 869 ps (27.8 ns).
     - the specification's table in section Sizes and depths; ``+test=workload`` at 869 ps in
       ``make fast-bench-period`` (sign-off's own runs keep 0.943 ns, below)
   * - G7
     - Figures given in time shrink at 869 ps: the glitch filter from 3.8 to 3.5 ns, host time
       to the core from 4.7 to 4.35 ns and the shortest ``core_rst_n`` from 15.1 to 13.9 ns. The
       integration notes gave the clocks at 943 ps and 1.886 ns only.
     - low
     - The integration notes give the fast grade's value beside every time, and the
       specification states each figure in the unit that fixes it, at both grades.
     - *Hymettus-MFA integration notes*; the specification's section Fast grade
   * - G8
     - Three more configurations, each with its bench, coverage and mutants, could take CI past
       its 20 minutes.
     - low
     - CI adds only the fast merge through global placement, with sign-off's early run and the
       floorplan check, and the fast grade's bench once its RTL differs from the standard
       card's. Mutants of the fast grade run in sign-off.
     - a timed ``.ci/run`` on a fresh clone (9 min 2 s on ``952622e``, with the fast merge)

The first sign-off bench run of the fast grade found a case that the table does not hold. The
bench's clock generator computes its half periods from ``core_period`` at time 0, before the
bench's main block applies ``+period_ns``, so every run keeps the declared 0.943 ns whatever
period sign-off gives. Sign-off's bench item then fails on the three fast levels (the runs
applied 0.944 ns for 0.869 ns), while every run passes, so the item stands in
``signoff/pending`` and the grade is not released (G3). ``make fast-bench-period`` runs the
same runs at 0.869 ns on a copy whose clock generator reads the argument itself, and its
self-test fails on the bench as it is. The fix belongs in the bench: read ``+period_ns`` in the
clock generator, or wait for the main block before the first edge.


Release 1.4
-----------

Release 1.4 repairs the merge's write order on both cards and the fast grade. Its cases came
from a run at link rate and from reading the flow and the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With link 1 sending 4,096-pixel lines and links 0, 2 and 3 one-pixel lines, all at
       12.5 Gb/s and the host always ready, 1,037 of 11,064 lines were dropped for space while
       W was busy in 62.8% of the cycles (16-pixel lines: 27 of 1,848). Lines were written in
       pick order, so a line of 512 rows held W for 512 cycles and the 16-entry line queue
       filled behind it and stopped every pick.
     - serious
     - Short lines form their bursts ahead of long lines, bursts end at 256-byte boundaries,
       and at most three bursts of long lines are formed ahead of W (*Hymettus-MFA
       interface*, section Write order).
     - ``+test=mixed_lengths``, whose second part drives the case with one-pixel and then
       16-pixel lines and checks DROP_NO_SPACE = 0 and every line written: 0 lost of 11,064
       and of 1,848
   * - H2
     - The unread-input waivers of the camera and the merge named whole buses
       (``reg_wdata``, ``camK_tag_data``) where their reasons cover bits 31:14 and 63:48, so
       the structure check could not see a lost connection on any other bit of them.
     - moderate
     - Each waiver names the unread bits only, in the base configurations and so in every
       configuration generated from them.
     - sign-off ``structure`` at every level of both cards and the fast grade
   * - H3
     - The partitions' ECO scripts called the ECO round with two arguments of three and saved
       a stage that no flow reads. No target ran them.
     - low
     - Removed: the partitions close without an ECO round. The top's ECO round is the only one.
     - ``make -n signoff`` names no partition ECO script
   * - H4
     - The top's global routing at the channel mouths on the partition row's north edge is
       marginal. The customer's top overflowed there with an 8 um strip above the row, and the
       fast grade's with 12 um.
     - moderate
     - A strip of 12 um on both cards and 8 um on the fast grade, each the width with which
       its top routes. The channels take no cells besides their end caps since release 1.5
       (J4).
     - global routing of each top (run record *Release 1.4*)
   * - H5
     - Flat timing of the customer's card misses hold at FF by 9.3 ps on link 3's inputs to
       camera 3's link slice, where the top's sign-off reads +16.1 ps: the flat run takes the
       port budgets' reference from the mean clock arrival of every register, the partitions'
       included (207.2 ps), and sign-off from the top's own registers (235.9 ps).
     - moderate
     - The flat run takes the top's reference registers (release 1.5, J3).
     - ``make flat-timing`` in the final revision's tree (``FLAT func FF``, ``FLAT shift FF``)


Release 1.5
-----------

Release 1.5 repairs the merge's line queue and write order again, and the reference of the
port budgets in flat timing. Its cases came from two runs at link rate, a random run with a
stalled W, the flat timing of the customer's card and a failed global route.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Links at 12.5 Gb/s, host always ready. Case A: link 3 sends 4,096-pixel lines, link 0
       one-pixel lines with a 136-pixel (17-row) line after every 100, links 1 and 2
       one-pixel lines: 593 of 10,434 lines dropped. Case B: link 2 sends 4,096-pixel lines,
       link 1 1,500 one-pixel lines then a 4,096-pixel line: cameras 0 and 3 dropped 64 each.
       Lines queued behind a long line filled the shared 16-entry line queue, and a full
       queue stopped every camera's picks.
     - serious
     - A line queue of eight entries per camera, whose free flag gates only that camera's
       picks, and camera turns in the burst generator: short lines first, then long lines by
       size class, at most 64 rows, at most 256, longer (*Hymettus-MFA interface*, sections
       Line order and Write order).
     - ``+test=mixed_lengths``: cases A and B beside the earlier link-rate phases, checking
       DROP_NO_SPACE = 0 and every line written on every camera that may not lose lines. Now
       case A loses none; case B none on cameras 0 and 3.
   * - J2
     - The write order's bound, three 16-beat bursts of a long line ahead of a short line,
       held inside the merge but not at the port. The pacing counts a burst as sent once its
       last beat enters the merge's two-entry W buffer, and the top's W slice holds two more
       beats, so up to 52 beats of long lines can pass the port ahead of a short line.
     - low
     - The interface and the specification give the bound at the port, up to four beats
       more.
     - reading of the pacing and the W path (no test)
   * - J3
     - Flat timing counted the port budgets from the register nearest the mean arrival of
       all registers, the partitions' included, while sign-off of the top counts from the
       top's own registers; the customer's card then missed hold at FF by 9.3 ps on link
       inputs (H5).
     - moderate
     - Flat timing first times the top with the partitions as macros, takes the reference
       registers that the SDC picks there, and counts the budgets from them. The integration
       notes name that arrival.
     - ``make flat-timing`` on both cards (``FLAT ... reference`` lines)
   * - J4
     - With the new merge's views the standard card's top overflowed global routing at the
       channel mouths (1,353 gcells): the clock stage's repairs had put up to 754 cells into
       one 10 um channel.
     - moderate
     - A hard placement blockage over each channel's rows, between their end caps.
     - global routing of each top
   * - J5
     - At link rate, one-pixel lines on four links lose lines once each B comes 26 or more
       core cycles after its burst's last W beat, since the burst queue holds each burst from
       its forming (release 1.4 moved row grants after forming). Before release 1.4 a latency
       of 30 cycles lost none.
     - low
     - Not changed. The integration notes give the figure: no loss up to 25 cycles.
     - the bench with a fixed B delay (scratch copy, not kept)
   * - J6
     - In case B, camera 1 drops 107 of its own one-pixel lines that wait behind its own
       4,096-pixel line, against 64 before the repair, because its long line now waits for
       the end of camera 2's line of the same size class.
     - low
     - Not changed: the write order lets a camera's own lines wait behind its long line, and
       the camera drops them for space.
     - ``+test=mixed_lengths``, case B (camera 1 checked for consistency only)
   * - J7
     - Control mutant 101 of the top's sign-off run, a long-line turn pointer that never
       moves, survived the bench: long lines of one size then start in fixed camera order,
       which no run checked.
     - low
     - The workload run checks that no camera falls more than two written lines behind
       another while all four send 4,096-pixel lines.
     - ``+test=workload`` on both benches (the mutant fails it with lines written 6, 5, 3, 1)
