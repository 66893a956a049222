# PROJECT CHECKS
# Checks that the sign-off command does not make, on what the flow has built for each level. Each fails when its
# input is missing. CHECK_AT=routed reads each level's routed DEF (the one sign-off reads) in place of the placed
# one, and SCAN_DEF and FLOORPLAN_DEF name another DEF of the level. REVISION=final and REVISION=release_1_1 take
# the final revision's utilization target and their own sign-off configuration.
CHECK_LEVELS := camera merge hymettus
CHECK_AT ?= placed
REVISION ?= base
check_def = $(BUILD)/$(1)/$(if $(filter routed,$(CHECK_AT)),$($(1)_routed),place).def

.PHONY: checks xcheck scan-check floorplan-check slvt-check ir-source-check \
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
# The top's chains run on through the partitions, which are read from their own DEFs at the same CHECK_AT.
scan-check: $(foreach level,$(CHECK_LEVELS),scan-check-$(level))
partition_defs = $(foreach partition,$(PARTITIONS),--partition-def $(partition)=$(call check_def,$(partition)))
$(CHECK_LEVELS:%=scan-check-%): scan-check-%:
	python3 scripts/check_scan.py $* $(or $(SCAN_DEF),$(call check_def,$*)) $(if $(filter hymettus,$*),$(partition_defs))

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(foreach level,$(CHECK_LEVELS),floorplan-check-$(level))
$(CHECK_LEVELS:%=floorplan-check-%): floorplan-check-%:
	python3 scripts/check_floorplan.py $* $(or $(FLOORPLAN_DEF),$(call check_def,$*)) --revision $(REVISION)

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
ir_source_revision = $(if $(filter final,$(REVISION)),_final)$(if $(filter release_1_1,$(REVISION)),_1_1)
ir_source_config = signoff/hymettus$(ir_source_revision).toml
ir-source-check:
	python3 scripts/bump_sources.py $(call check_def,hymettus) --check $(or $(IR_SOURCE_CONFIG),$(ir_source_config))
