# RELEASE 1.1 OF THE FINAL REVISION
# The customer's card at release 1.1 is release 1.0's final revision changed by ECO on its routed layouts: the top
# gains ENC_INDEX_COUNT and its own ID, and the top and the camera gain spare cells. Its tree is the final revision's
# with the patches of eco/release_1_1 applied after those of eco/final. Release 1.0's routed final camera and top
# are copied into its build as start.odb, and the base's merge as it is, so that the tree never lays out a level
# again: the camera's and the top's routed stage there is eco11.
RELEASE := $(BUILD)/release_1_1
RELEASE_LEVELS := camera merge hymettus
RELEASE_VARIABLES := camera_routed=eco11 hymettus_routed=eco11 camera_view_stage=eco11 \
	camera_view_script=flow/eco/views.tcl camera_view_inputs=flow/eco/views.tcl
RELEASE_MAKE = $(MAKE) -C $(RELEASE)/tree $(RELEASE_VARIABLES)
ECO_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

.PHONY: release-tree release-start release-views release-signoff release-checks release-handoff release-bench \
	release-configs release-pictures

release-tree:
	$(call revision_tree,$(RELEASE),$(sort $(wildcard eco/final/*.patch)) $(sort $(wildcard eco/release_1_1/*.patch)))

# Release 1.0's routed final camera and top, with the final revision's synthesized top, and the base's merge.
release-start: release-tree final-views
	rm -rf $(addprefix $(RELEASE)/build/,$(RELEASE_LEVELS))
	cp -a $(FINAL)/build/camera $(RELEASE)/build/camera
	cp $(RELEASE)/build/camera/final.odb $(RELEASE)/build/camera/start.odb
	cp -a $(BUILD)/merge $(RELEASE)/build/merge
	mkdir -p $(RELEASE)/build/hymettus
	cp $(FINAL)/build/hymettus/eco.odb $(RELEASE)/build/hymettus/start.odb
	cp $(FINAL)/build/hymettus/synth.v $(RELEASE)/build/hymettus/start_synth.v

# Both cards' layouts in the tree: the camera with spares, then the top's ECO on the new camera views.
release-views: release-start
	$(RELEASE_MAKE) camera-views camera-gds camera-handoff
	$(RELEASE_MAKE) hymettus-gds hymettus-handoff hymettus-views
	for file in synth.v final.def final.gds final.v final.sdc final.spef merge.lef $(CORNERS:%=merge_%.lib); do \
	  cmp $(BUILD)/merge/$$file $(RELEASE)/build/merge/$$file || exit 1; done

# Sign-off of release 1.1 follows the base's runs, as the final revision's did, with the run table carried through.
release-signoff: release-views $(if $(filter signoff,$(MAKECMDGOALS)),base-signoff)
	$(RELEASE_MAKE) release-configs
	$(call tree_signoff,$(RELEASE)/tree,$(RELEASE_CONFIGS))

release-checks: release-signoff
	$(RELEASE_MAKE) -k checks flat-timing cell-counts CHECK_AT=routed REVISION=release_1_1

release-handoff: release-views
	$(RELEASE_MAKE) handoff-sdc HANDOFF_SDC_LEVELS='camera hymettus'
	mkdir -p $(RELEASE)/build/merge
	cp $(BUILD)/merge/handoff_func.sdc $(BUILD)/merge/handoff_shift.sdc $(RELEASE)/build/merge/
	python3 scripts/handoff.py --build $(RELEASE)/build --tree $(RELEASE)/tree --out $(BUILD)/handoff/final \
	  camera:eco11:camera_1_1 merge:final:merge_1_1 hymettus:eco11:hymettus_1_1

# Layout picture of the ECO's region of the top, new cells and spares marked.
release-pictures: release-views
	$(RELEASE_MAKE) $(BUILD)/hymettus/eco11_region.png

# CI runs release 1.1's bench and coverage on the top; its mutants run in the top's sign-off run, to keep CI short.
release-bench: release-tree
	$(MAKE) -C $(RELEASE)/tree ci-bench-hymettus CI_BENCH_CHECKS=lock,design,bench,coverage

# IN THE RELEASE TREE
# The sign-off configurations of release 1.1 are committed, and sign-off reads them. The generator writes them again
# into a scratch folder from the ECO's lists, and any difference from the committed files fails with its diff.
RELEASE_CONFIGS := camera_1_1 merge_1_1 hymettus_1_1
release_configs_compare = written=$$(mktemp -d) && trap 'rm -rf "$$written"' EXIT && \
	python3 scripts/release_configs.py --removed $(1) --registers $(2) --out "$$written" && status=0 && \
	for config in $(RELEASE_CONFIGS); do diff -u signoff/$$config.toml "$$written/$$config.toml" || status=1; done && \
	if [ $$status -eq 0 ]; then echo "RELEASE CONFIGS PASS: $(RELEASE_CONFIGS:%=signoff/%.toml) as written from $(1)"; \
	else echo "RELEASE CONFIGS FAIL: the generator writes other configurations from $(1) than the committed ones"; exit 1; fi

release-configs: $(BUILD)/hymettus/eco11.def $(BUILD)/camera/eco11.def
	$(call release_configs_compare,$(BUILD)/hymettus/eco11_removed.txt,$(BUILD)/hymettus/eco11_registers.txt)

# Cones of the changed RTL, by comparison of the two synthesis netlists of the top.
$(BUILD)/hymettus/eco11_plan.tcl: $(BUILD)/hymettus/start_synth.v $(BUILD)/hymettus/synth.v scripts/eco_cones.py \
	scripts/layout_reader.py $(BUILD)/camera/camera.lef $(BUILD)/merge/merge.lef
	python3 scripts/eco_cones.py --old $(BUILD)/hymettus/start_synth.v --new $(BUILD)/hymettus/synth.v \
	  $(foreach partition,$(PARTITIONS),--lef $(BUILD)/$(partition)/$(partition).lef) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --plan $@ --report $(BUILD)/hymettus/eco11_cones.txt

# The camera takes spares in one session; the top takes its change and spares, then a repair round in each mode.
ECO_FLOW := flow/eco/functional.tcl flow/lib/eco.tcl $(FLOW_LIBRARY)
INPUTS_camera/eco11 := $(BUILD)/camera/start.odb flow/eco/camera.tcl $(ECO_FLOW) flow/camera/setup.tcl \
	constraints/camera_func.sdc
$(BUILD)/camera/eco11.sum: $(INPUTS_camera/eco11)
$(BUILD)/camera/eco11.odb $(BUILD)/camera/eco11.def &: $(BUILD)/camera/eco11.sum
	$(call route,camera,flow/eco/camera.tcl,$(BUILD)/camera/eco11.log)

INPUTS_hymettus/eco11 := $(BUILD)/hymettus/start.odb $(BUILD)/hymettus/eco11_plan.tcl flow/eco/hymettus_edit.tcl \
	flow/eco/hymettus_repair.tcl flow/eco/hymettus_shift.tcl $(ECO_FLOW) flow/hymettus/setup.tcl \
	constraints/hymettus_func.sdc constraints/hymettus_shift.sdc $(hymettus_floorplan_inputs)
$(BUILD)/hymettus/eco11.sum: $(INPUTS_hymettus/eco11)
$(BUILD)/hymettus/eco11.odb $(BUILD)/hymettus/eco11.def &: $(BUILD)/hymettus/eco11.sum
	$(call route,hymettus,flow/eco/hymettus_edit.tcl,$(BUILD)/hymettus/eco11_edit.log)
	$(call route,hymettus,flow/eco/hymettus_repair.tcl,$(BUILD)/hymettus/eco11_func.log)
	$(call route,hymettus,flow/eco/hymettus_shift.tcl,$(BUILD)/hymettus/eco11.log)

$(BUILD)/hymettus/eco11_region.png: $(BUILD)/hymettus/eco11.def flow/eco/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS='$(hymettus_picture_lefs)' QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash flow/eco/picture.tcl > $(BUILD)/hymettus/eco11_region_picture.log 2>&1
