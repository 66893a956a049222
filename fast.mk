# FAST GRADE (RELEASE 1.3)
# The standard card closed with core_clk at 869 ps in the same outlines and pins. Its tree is the base with the
# patches of eco/fast applied in name order, and every level is laid out again there from synthesis, in its own
# build folder, with the standard card's floorplans and frozen pin files. The sign-off configurations of the three
# levels are committed, and written by scripts/fast_configs.py from the standard card's.
FAST := $(BUILD)/fast
FAST_MAKE = $(MAKE) -C $(FAST)/tree
FAST_CONFIGS := camera_fast merge_fast hymettus_fast

.PHONY: fast-tree fast-views fast-signoff fast-checks fast-handoff fast-configs fast-pictures fast-ci \
	fast-configs-selftest fast-rtl fast-rtl-selftest \
	fast-bench-period fast-bench-period-selftest

fast-tree:
	$(call revision_tree,$(FAST),$(sort $(wildcard eco/fast/*.patch)))

# Every level to GDS and its views, the partitions first, as in the base.
fast-views: fast-tree
	$(FAST_MAKE) camera-views camera-gds camera-handoff merge-views merge-gds merge-handoff
	$(FAST_MAKE) hymettus-gds hymettus-handoff hymettus-views

# The generator writes the three configurations again into a scratch folder; any difference from those in the
# folder given (the committed ones) fails with its diff.
fast_configs_compare = written=$$(mktemp -d) && trap 'rm -rf "$$written"' EXIT && \
	python3 scripts/fast_configs.py --out "$$written" > /dev/null && status=0 && \
	for config in $(FAST_CONFIGS); do diff -u $(1)/$$config.toml "$$written/$$config.toml" || status=1; done && \
	if [ $$status -eq 0 ]; then echo "FAST CONFIGS PASS: $(FAST_CONFIGS:%=$(1)/%.toml) as written"; \
	else echo "FAST CONFIGS FAIL: the generator writes other configurations than those in $(1)"; exit 1; fi
fast-configs:
	@$(call fast_configs_compare,signoff)

# Seen failing once: a copy of the committed files with the merge's port budget of 943 ps put back.
fast-configs-selftest:
	@mkdir -p $(SELFTEST)/fast_configs && cp $(FAST_CONFIGS:%=signoff/%.toml) $(SELFTEST)/fast_configs/
	@sed -i 's/0\.4345/0.4715/' $(SELFTEST)/fast_configs/merge_fast.toml
	@$(call check_selftest,fast configs: a stale budget,1,$(call fast_configs_compare,$(SELFTEST)/fast_configs),FAST CONFIGS FAIL)

# SAME FUNCTION
# The fast grade has no RTL patch: every RTL file and model that its tree builds from is the standard card's, byte
# for byte, so each port behaves the same in every cycle. Any patch of eco/fast that touches them fails here.
fast_rtl_compare = status=0 && for folder in rtl models; do diff -r -q $(1)/$$folder $$folder || status=1; done && \
	if [ $$status -eq 0 ]; then echo "FAST RTL PASS: rtl/ and models/ of $(1) are the standard card's"; \
	else echo "FAST RTL FAIL: $(1) differs from the standard card's RTL"; exit 1; fi
fast-rtl:
	@$(call fast_rtl_compare,$(FAST)/tree)

# Seen failing once: a copy of the tree whose merge pick gains one line.
fast-rtl-selftest:
	@rm -rf $(SELFTEST)/fast_rtl && mkdir -p $(SELFTEST)/fast_rtl && cp -r $(FAST)/tree/rtl $(FAST)/tree/models $(SELFTEST)/fast_rtl/
	@echo "// changed" >> $(SELFTEST)/fast_rtl/rtl/merge/merge_pick.sv
	@$(call check_selftest,fast RTL: a changed pick,1,$(call fast_rtl_compare,$(SELFTEST)/fast_rtl),FAST RTL FAIL)

# BENCH AT THE FAST PERIOD
# Stands in for sign-off's bench clock items, which the bench cannot meet (signoff/pending): in a scratch copy
# of the fast tree, tests/cases/bench/clock_period.patch makes the clock generator read +period_ns itself and print
# the period that it runs at, and every run of the design description must pass at the design's first period.
FAST_BENCH := $(FAST)/bench
fast_bench_copy = rm -rf $(1) && mkdir -p $(1) && tar -C $(FAST)/tree --exclude=./build -c . | tar -x -C $(1)
fast_bench_check = period=$$(python3 -c 'import json; print(json.load(open("$(1)/designs/hymettus.json"))["clocks"][0]["period_ns"])') && \
	{ (cd $(1) && JOBS=4 tools/sim/bench.sh verilator $(2) > bench.log 2>&1); status=$$?; } && \
	logs=$$(ls $(1)/build/tb/verilator/logs/*.log 2>/dev/null | wc -l) && \
	off=$$(grep -L -F "BENCH CLOCK core_period $$period ns" $(1)/build/tb/verilator/logs/*.log 2>/dev/null | wc -l); \
	if [ $$status -eq 0 ] && [ $$logs -gt 0 ] && [ $$off -eq 0 ]; then echo "FAST BENCH PASS: $$logs runs at $$period ns"; \
	else echo "FAST BENCH FAIL: exit $$status, $$off of $$logs runs not at $$period ns"; exit 1; fi
fast-bench-period:
	@$(call fast_bench_copy,$(FAST_BENCH)/period)
	@patch -s -p1 -d $(FAST_BENCH)/period < tests/cases/bench/clock_period.patch
	@$(call fast_bench_check,$(FAST_BENCH)/period)

# Seen failing once: the bench as it is, on one run.
fast-bench-period-selftest:
	@$(call fast_bench_copy,$(FAST_BENCH)/locked)
	@$(call check_selftest,fast bench: the clock generator as it is,1,$(call fast_bench_check,$(FAST_BENCH)/locked,test=latency),FAST BENCH FAIL)

# Within make signoff the fast grade's runs follow those of both cards (one whole run at a time), with the run
# table carried into its tree and back. Their [frozen] tables read the standard card's routed layouts.
fast-signoff: fast-views fast-configs $(BUILD)/camera/final.def $(BUILD)/merge/final.def $(BUILD)/hymettus/eco.def \
	$(if $(filter signoff,$(MAKECMDGOALS)),base-signoff final-signoff)
	$(call tree_signoff,$(FAST)/tree,$(FAST_CONFIGS))

fast-checks: fast-signoff
	$(FAST_MAKE) -k checks flat-timing cell-counts CHECK_AT=routed REVISION=fast
	$(MAKE) fast-rtl fast-configs-selftest fast-rtl-selftest fast-bench-period fast-bench-period-selftest

fast-handoff: fast-views
	$(FAST_MAKE) handoff-sdc
	python3 scripts/handoff.py --build $(FAST)/build --tree $(FAST)/tree --out $(BUILD)/handoff/fast \
	  camera:final:camera_fast merge:final:merge_fast hymettus:eco:hymettus_fast

# Routed pictures of the fast top and merge.
fast-pictures: fast-views
	$(FAST_MAKE) $(BUILD)/hymettus/eco.png $(BUILD)/merge/final.png

# CI lays the fast merge out through global placement, then runs sign-off's early run and the floorplan check on it.
# The check measures the merge's outline against the camera's placed one, so the camera is placed first.
fast-ci: fast-tree fast-configs
	$(MAKE) fast-rtl
	$(FAST_MAKE) -j1 camera-place merge-place
	cd $(FAST)/tree && signoff run signoff/merge_fast.toml --early build/merge/place.def
	$(FAST_MAKE) floorplan-check-merge REVISION=fast
