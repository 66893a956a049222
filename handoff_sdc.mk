# HAND-OFF SDC
# Each level's SDC of each mode as the timer writes it on the routed netlist, with every port delay at its clock and
# reference pin by name, so that integration reads it without the sign-off helper. A second session reads it back at
# each corner, and the comparison fails on any port slack that moves by more than 0.1 ps. HANDOFF_SDC_DIR holds one
# folder a level.
BUILD ?= build
HANDOFF_SDC_DIR ?= $(BUILD)
HANDOFF_SDC_LEVELS := camera merge hymettus
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNER := SS
HANDOFF_SDC_CORNERS := SS FF

# The fragment may be included ahead of the first target of the Makefile, which must stay the default goal.
handoff_sdc_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff-sdc handoff-sdc-selftest

# level, mode, corner
handoff_sdc_file = $(HANDOFF_SDC_DIR)/$(1)/$(if $(filter $(HANDOFF_SDC_CORNER),$(3)),handoff_$(2).sdc,handoff_sdc/handoff_$(2)_$(3).sdc)
handoff_sdc_base = $(HANDOFF_SDC_DIR)/$(1)/handoff_sdc/$(2)_$(3)
handoff_sdc_views = $(if $(filter hymettus,$(1)),$(foreach partition,camera merge,$(BUILD)/$(partition)/$(partition)_$(2).lib))
handoff_sdc_session = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_BUILD=$(BUILD) \
	HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) HANDOFF_SLACKS=$(call handoff_sdc_base,$(1),$(2),$(3))_$(4).slacks \
	HANDOFF_DELAYS=$(call handoff_sdc_base,$(1),$(2),$(3)).delays HANDOFF_STEP=$(4) \
	sta -no_splash -exit flow/handoff/write_sdc.tcl > $(call handoff_sdc_base,$(1),$(2),$(3))_$(4).log 2>&1 \
	|| (tail -5 $(call handoff_sdc_base,$(1),$(2),$(3))_$(4).log; exit 1)

define handoff_sdc_rules
$(call handoff_sdc_file,$(1),$(2),$(3)) $(call handoff_sdc_base,$(1),$(2),$(3)).delays \
$(call handoff_sdc_base,$(1),$(2),$(3))_write.slacks &: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
	$(call handoff_sdc_views,$(1),$(3)) constraints/$(1)_$(2).sdc flow/handoff/write_sdc.tcl flow/lib/kit.tcl
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)/handoff_sdc
	$(call handoff_sdc_session,$(1),$(2),$(3),write)
	@grep '^HANDOFF' $(call handoff_sdc_base,$(1),$(2),$(3))_write.log

$(call handoff_sdc_base,$(1),$(2),$(3))_read.slacks: $(call handoff_sdc_file,$(1),$(2),$(3))
	$(call handoff_sdc_session,$(1),$(2),$(3),read)
	@grep '^HANDOFF' $(call handoff_sdc_base,$(1),$(2),$(3))_read.log
endef
$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

handoff_sdc_cases := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level):$(mode):$(corner))))

handoff_sdc_read = $(call handoff_sdc_base,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))_read.slacks

handoff-sdc: $(foreach case,$(handoff_sdc_cases),$(call handoff_sdc_read,$(subst :, ,$(case))))
	python3 scripts/compare_handoff_sdc.py --handoff-corner $(HANDOFF_SDC_CORNER) $(HANDOFF_SDC_DIR) $(handoff_sdc_cases)

# Each deliberately wrong case must fail the comparison, and for the reason that it was made for: a port slack moved
# by 2 ps on read-back, the sign-off helper sourced, and an output delay without its reference pin.
handoff_sdc_selftest = out=$$(python3 scripts/compare_handoff_sdc.py tests/cases/checks/handoff_sdc $(1)); \
	test $$? -eq 1 && echo "$$out" | grep -q -F '$(2)' || { echo "$$out"; echo "$(1) was not failed for: $(2)"; exit 1; }

handoff-sdc-selftest:
	$(call handoff_sdc_selftest,camera:func:SS,port tag_valid setup)
	$(call handoff_sdc_selftest,camera:shift:SS,holds /opt/)
	$(call handoff_sdc_selftest,camera:func:FF,hand-off has -clock core_clk (no reference pin))

.DEFAULT_GOAL := $(handoff_sdc_default_goal)
