# PROJECT CHECKS
# Checks that the sign-off command does not make, on what the flow has built for each level. Each fails when its
# input is missing. CHECK_AT=routed reads each level's routed DEF (the one sign-off reads) in place of the placed
# one, and SCAN_DEF and FLOORPLAN_DEF name another DEF of the level. REVISION=final and REVISION=release_1_1 take
# the final revision's utilization target and their own sign-off configuration. REVISION=release_1_2 reads the top's
# routed DEF at eco12 and the camera's at eco11, takes release 1.1's floorplan targets, since a metal-only change
# keeps every cell in place, and names the top's used spares to the scan check. REVISION=fast takes the standard
# card's floorplan targets, since the fast grade keeps its outlines, and the fast grade's sign-off configuration.
CHECK_LEVELS := camera merge hymettus
CHECK_AT ?= placed
REVISION ?= base
routed_release_1_2_camera := eco11
routed_release_1_2_hymettus := eco12
check_stage = $(or $(routed_$(REVISION)_$(1)),$($(1)_routed))
check_def = $(BUILD)/$(1)/$(if $(filter routed,$(CHECK_AT)),$(call check_stage,$(1)),place).def

.PHONY: checks checks-selftest xcheck scan-check floorplan-check slvt-check ir-source-check \
	$(foreach level,$(CHECK_LEVELS),xcheck-$(level)-rtl xcheck-$(level)-netlist scan-check-$(level) floorplan-check-$(level) \
	slvt-check-$(level))

checks: xcheck scan-check floorplan-check slvt-check ir-source-check

# FOUR-STATE RESET
# XCHECK_REPLACE names RTL files that stand in for those of the same name.
xcheck: $(foreach level,$(CHECK_LEVELS),xcheck-$(level)-rtl xcheck-$(level)-netlist)
$(CHECK_LEVELS:%=xcheck-%-rtl): xcheck-%-rtl:
	tools/checks/xcheck.sh $* rtl $(XCHECK_REPLACE)
$(CHECK_LEVELS:%=xcheck-%-netlist): xcheck-%-netlist:
	tools/checks/xcheck.sh $* netlist

# SCAN SHIFT
# The top's chains run on through the partitions, which are read from their own DEFs at the same CHECK_AT. The
# spares that release 1.2's change uses are listed by its ECO stage; SCAN_USED_SPARES names another list.
scan-check: $(foreach level,$(CHECK_LEVELS),scan-check-$(level))
partition_defs = $(foreach partition,$(PARTITIONS),--partition-def $(partition)=$(call check_def,$(partition)))
used_spares_release_1_2_hymettus = $(BUILD)/hymettus/eco12_used_spares.txt
scan_used_spares = $(or $(SCAN_USED_SPARES),$(used_spares_$(REVISION)_$(1)))
scan_options = $(if $(filter hymettus,$(1)),$(partition_defs)) $(addprefix --used-spares ,$(call scan_used_spares,$(1)))
$(CHECK_LEVELS:%=scan-check-%): scan-check-%:
	python3 scripts/check_scan.py $* $(or $(SCAN_DEF),$(call check_def,$*)) $(call scan_options,$*)

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(foreach level,$(CHECK_LEVELS),floorplan-check-$(level))
floorplan_revision = $(if $(filter release_1_2,$(REVISION)),release_1_1,$(if $(filter fast,$(REVISION)),base,$(REVISION)))
$(CHECK_LEVELS:%=floorplan-check-%): floorplan-check-%:
	python3 scripts/check_floorplan.py $* $(or $(FLOORPLAN_DEF),$(call check_def,$*)) --revision $(floorplan_revision)

# SLVT SHARE
# At most 28% of the cells of each level are SLVT: the routed netlist, or the synthesized one before routing.
# SLVT_NETLIST names another netlist.
check_netlist = $(BUILD)/$(1)/$(if $(filter routed,$(CHECK_AT)),final,synth).v
slvt-check: $(foreach level,$(CHECK_LEVELS),slvt-check-$(level))
$(CHECK_LEVELS:%=slvt-check-%): slvt-check-%:
	python3 scripts/vt_share.py $(or $(SLVT_NETLIST),$(call check_netlist,$*))

# IR SOURCES
# The top's sign-off power sources are the feed points under the bump pads of its built grid. IR_SOURCE_CONFIG names
# another configuration.
ir_source_revision = $(if $(filter final,$(REVISION)),_final)$(if $(filter release_1_1,$(REVISION)),_1_1)$(if \
	$(filter release_1_2,$(REVISION)),_1_2)$(if $(filter fast,$(REVISION)),_fast)
ir_source_config = signoff/hymettus$(ir_source_revision).toml
ir-source-check:
	python3 scripts/bump_sources.py $(call check_def,hymettus) --check $(or $(IR_SOURCE_CONFIG),$(ir_source_config))

# SELF-TESTS
# Each case must end with its exit status and print its line: the scan check on the cases' DEFs with and without a
# list of used spares, the cell counts of a small build with such lists, and release 1.1's committed configurations
# against the removed-cells list that they were written from and against one with a name more.
SELFTEST = $(BUILD)/checks/selftest
# Release 1.1's configurations, as its generator writes them from the lists of its ECO.
RELEASE_CONFIGS := camera_1_1 merge_1_1 hymettus_1_1
release_configs_compare = written=$$(mktemp -d) && trap 'rm -rf "$$written"' EXIT && \
	python3 scripts/release_configs.py --removed $(1) --registers $(2) --out "$$written" && status=0 && \
	for config in $(RELEASE_CONFIGS); do diff -u signoff/$$config.toml "$$written/$$config.toml" || status=1; done && \
	if [ $$status -eq 0 ]; then echo "RELEASE CONFIGS PASS: $(RELEASE_CONFIGS:%=signoff/%.toml) as written from $(1)"; \
	else echo "RELEASE CONFIGS FAIL: the generator writes other configurations from $(1) than the committed ones"; exit 1; fi
SCAN_CASES := tests/cases/checks/scan
COUNT_CASES := tests/cases/checks/cell_counts
CONFIG_CASES := tests/cases/checks/release_configs
comma := ,
check_selftest = out=$$({ $(3); } 2>&1); status=$$?; \
	if [ $$status -eq $(2) ] && echo "$$out" | grep -q -F -- '$(4)'; then echo "$(1): exit $(2), $(4)"; \
	else echo "$$out"; echo "$(1): expected exit $(2) and '$(4)', got exit $$status"; exit 1; fi
scan_selftest = python3 scripts/check_scan.py camera $(SCAN_CASES)/$(1).def --out $(SELFTEST)/$(1) $(2)
scan_used_list = --used-spares $(SCAN_CASES)/camera_used_spares$(1).txt
count_selftest = python3 scripts/cell_counts.py --build $(COUNT_CASES) --stage camera=eco11 --stage hymettus=eco12 \
	--used-spares hymettus=$(COUNT_CASES)/used_spares$(1).txt
configs_selftest = $(call release_configs_compare,$(CONFIG_CASES)/eco11_removed$(1).txt,\
	$(CONFIG_CASES)/eco11_registers.txt)
used_spare_line := spare_00_flop_0 off the chains on core_clk: functional flop of a metal-only change$(comma) unscanned
unchained_line := FAIL 1 scan flops on no chain (extra_flop)

checks-selftest:
	@$(call check_selftest,scan: spare flop,0,$(call scan_selftest,camera_spare_flop),1 spare flops off the chains)
	@$(call check_selftest,scan: unchained flop,1,$(call scan_selftest,camera_unchained_flop),$(unchained_line))
	@$(call check_selftest,scan: broken chain,1,$(call scan_selftest,camera_broken_chain),FAIL chain 2 broken)
	@$(call check_selftest,scan: scan enable low,1,$(call scan_selftest,camera_scan_enable_low),FAIL shift simulation)
	@$(call check_selftest,scan: used spare listed,0,\
	  $(call scan_selftest,camera_used_spare,$(scan_used_list)),$(used_spare_line))
	@$(call check_selftest,scan: used spare unlisted,1,\
	  $(call scan_selftest,camera_used_spare),FAIL 1 spare flops on a clock (spare_00_flop_0))
	@$(call check_selftest,scan: unchained flop beside a listed spare,1,\
	  $(call scan_selftest,camera_used_spare_unchained,$(scan_used_list)),$(unchained_line))
	@$(call check_selftest,scan: unknown name in the used spares,1,\
	  $(call scan_selftest,camera_used_spare,$(call scan_used_list,_unknown)),no cell of the layout (spare_01_flop_0))
	@$(call check_selftest,cell counts: spares used and left,0,$(count_selftest),total          10      3      7)
	@$(call check_selftest,cell counts: unknown name in the used spares,1,\
	  $(call count_selftest,_unknown),no spare cell of hymettus at eco12 (spare_02_flop_0))
	@$(call check_selftest,release configs: the lists they came from,0,$(configs_selftest),RELEASE CONFIGS PASS)
	@$(call check_selftest,release configs: a removed cell more,1,$(call configs_selftest,_extra),extra_removed_cell)
