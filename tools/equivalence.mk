# EQUIVALENCE
# A partition's placed netlist against its RTL, guided by the synthesis stages.
equivalence-%: $(BUILD)/%/place.odb
	tools/equivalence.sh $* $($*_top) $(BUILD)/$*/place.odb $(BUILD)/$*/stages $($*_sources)
