# SYNTHESIS
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synthesize.tcl
SYNTHESIS_THREADS ?= 4
SYNTHESIS_VTS ?= LVT RVT

# PLACE AND ROUTE
ROUTER := laypnr
ROUTER_THREADS ?= 4
ROUTER_OPTIONS := -exit -no_splash -threads $(ROUTER_THREADS)

# Synthesis of one level: $(1) level, $(2) top module, $(3) sources, $(4) SDC, $(5) black boxes, $(6) netlist.
define synthesize
	SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_NETLIST='$(6)' \
	SYNTH_VTS='$(SYNTHESIS_VTS)' SYNTH_THREADS='$(SYNTHESIS_THREADS)' SYNTH_REPORTS='$(dir $(6))' \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(dir $(6))synth.log 2>&1 || (tail -30 $(dir $(6))synth.log; exit 1)
endef

# One router session: $(1) level, $(2) stage script, $(3) log.
define route
	LEVEL='$(1)' $(ROUTER) $(ROUTER_OPTIONS) -log $(3) $(2) > /dev/null 2>&1 || (grep -E 'ERROR|Error' $(3) | tail -20; exit 1)
endef
