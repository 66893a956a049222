# RELEASE 1.2 OF THE CUSTOMER'S CARD
# Release 1.2 changes release 1.1's routed top by metal only: spare cells of the top's groups take the change, and
# only the change's nets are routed again. Its tree is release 1.1's with the patches of eco/release_1_2 applied
# after the others. The camera and the merge are release 1.1's build folders, copied with their stamps, so the tree
# never lays them out again, and release12-views fails if any of their files differ from 1.1's. The top's routed
# stage there is eco12, made from 1.1's eco11.
RELEASE12 := $(BUILD)/release_1_2
RELEASE12_VARIABLES := camera_routed=eco11 hymettus_routed=eco12 camera_view_stage=eco11 \
	camera_view_script=flow/eco/views.tcl camera_view_inputs=flow/eco/views.tcl
RELEASE12_MAKE = $(MAKE) -C $(RELEASE12)/tree $(RELEASE12_VARIABLES)
RELEASE12_CONFIGS := camera_1_1 merge_1_1 hymettus_1_2
PARTITION_FILES := synth.v final.def final.gds final.v final.sdc final.spef

.PHONY: release12-tree release12-start release12-views release12-signoff release12-checks release12-handoff \
	release12-bench release12-pictures metal-eco-selftest

release12-tree:
	$(call revision_tree,$(RELEASE12),$(sort $(wildcard eco/final/*.patch)) $(sort $(wildcard eco/release_1_1/*.patch)) \
	  $(sort $(wildcard eco/release_1_2/*.patch)))

# Release 1.1's camera and merge as they are, and its routed top with the netlist written from it.
release12-start: release12-tree release-views
	rm -rf $(addprefix $(RELEASE12)/build/,camera merge hymettus)
	cp -a $(RELEASE)/build/camera $(RELEASE12)/build/camera
	cp -a $(RELEASE)/build/merge $(RELEASE12)/build/merge
	mkdir -p $(RELEASE12)/build/hymettus
	cp $(RELEASE)/build/hymettus/eco11.odb $(RELEASE12)/build/hymettus/start.odb
	cp $(RELEASE)/build/hymettus/eco11.def $(RELEASE12)/build/hymettus/start.def
	cp $(RELEASE)/build/hymettus/final.v $(RELEASE12)/build/hymettus/start.v

release12-views: release12-start
	$(RELEASE12_MAKE) camera-views camera-gds camera-handoff
	$(RELEASE12_MAKE) hymettus-synth hymettus-gds hymettus-handoff hymettus-views
	for level in camera merge; do for file in $(PARTITION_FILES) $$level.lef $(CORNERS:%=$$level\_%.lib); do \
	  cmp $(RELEASE)/build/$$level/$$file $(RELEASE12)/build/$$level/$$file || exit 1; done; done

# Sign-off of release 1.2 follows the base's runs: 1.1's camera and merge on 1.2's bench, and 1.2's top. Release
# 1.1's committed configurations are first compared with what their generator writes from 1.1's build.
release12-signoff: release12-views $(if $(filter signoff,$(MAKECMDGOALS)),base-signoff)
	$(RELEASE_MAKE) release-configs
	$(call tree_signoff,$(RELEASE12)/tree,$(RELEASE12_CONFIGS))

release12-checks: release12-signoff
	$(RELEASE12_MAKE) -k checks flat-timing cell-counts metal-eco-selftest CHECK_AT=routed REVISION=release_1_2

# The merge's hand-off SDC is the base's, which base-handoff's own run of handoff-sdc writes; waiting for that
# target, not for its files, leaves those files one writer.
release12-handoff: release12-views base-handoff
	$(RELEASE12_MAKE) handoff-sdc HANDOFF_SDC_LEVELS='camera hymettus'
	cp $(BUILD)/merge/handoff_func.sdc $(BUILD)/merge/handoff_shift.sdc $(RELEASE12)/build/merge/
	python3 scripts/handoff.py --build $(RELEASE12)/build --tree $(RELEASE12)/tree --out $(BUILD)/handoff/final \
	  camera:eco11:camera_1_1 merge:final:merge_1_1 hymettus:eco12:hymettus_1_2

# Layout pictures of the change's region at 1.2 and of the same region at 1.1.
release12-pictures: release12-views
	$(RELEASE12_MAKE) $(BUILD)/hymettus/eco12_region.png $(BUILD)/hymettus/eco12_region_1_1.png

# CI runs release 1.2's bench, which holds every earlier run, and its coverage on the top.
release12-bench: release12-tree
	$(MAKE) -C $(RELEASE12)/tree ci-bench-hymettus CI_BENCH_CHECKS=lock,design,bench,coverage

# IN THE RELEASE TREE
# The change mapped onto spares, with its checks on the start's nets; the edit of connections; the change's nets
# routed in a scratch session with every other net held; their wiring spliced into the edited DEF; the database.
INPUTS_hymettus/eco12 := $(BUILD)/hymettus/start.odb $(BUILD)/hymettus/start.v scripts/metal_eco_plan.py \
	scripts/eco_cones.py scripts/layout_reader.py scripts/splice_routes.py flow/metal/edit.tcl flow/metal/route.tcl \
	flow/metal/finish.tcl $(FLOW_LIBRARY) flow/hymettus/setup.tcl $(hymettus_floorplan_inputs)
$(BUILD)/hymettus/eco12.sum: $(INPUTS_hymettus/eco12)
$(BUILD)/hymettus/eco12.odb $(BUILD)/hymettus/eco12.def &: $(BUILD)/hymettus/eco12.sum
	python3 scripts/metal_eco_plan.py --netlist $(BUILD)/hymettus/start.v \
	  $(foreach partition,$(PARTITIONS),--lef $(BUILD)/$(partition)/$(partition).lef) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --plan $(BUILD)/hymettus/eco12_plan.tcl \
	  --report $(BUILD)/hymettus/eco12_pins.txt --used $(BUILD)/hymettus/eco12_used_spares.txt \
	  --nets $(BUILD)/hymettus/eco12_nets.txt
	$(call route,hymettus,flow/metal/edit.tcl,$(BUILD)/hymettus/eco12_edit.log)
	$(call route,hymettus,flow/metal/route.tcl,$(BUILD)/hymettus/eco12_route.log)
	python3 scripts/splice_routes.py --base $(BUILD)/hymettus/eco12_edit.def --routes $(BUILD)/hymettus/eco12_route.def \
	  --nets $(BUILD)/hymettus/eco12_nets.txt --out $(BUILD)/hymettus/eco12.def
	$(call route,hymettus,flow/metal/finish.tcl,$(BUILD)/hymettus/eco12_finish.log)

# The mapping's checks and the splice, each seen failing on a wrong input: a decode of another address, a level
# net that is not the index gate's, a load net in place of ENC_CTRL's, and a change net that the routes lack.
metal_plan = python3 scripts/metal_eco_plan.py --netlist $(BUILD)/hymettus/start.v \
	$(foreach partition,$(PARTITIONS),--lef $(BUILD)/$(partition)/$(partition).lef) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	--plan $(SELFTEST)/plan.tcl --report $(SELFTEST)/pins.txt --used $(SELFTEST)/used.txt --nets $(SELFTEST)/nets.txt
metal_splice = printf 'eco12_no_such_net route\n' > $(SELFTEST)/nets_extra.txt && python3 scripts/splice_routes.py \
	--base $(BUILD)/hymettus/eco12_edit.def --routes $(BUILD)/hymettus/eco12_route.def \
	--nets $(SELFTEST)/nets_extra.txt --out $(SELFTEST)/eco12.def
metal-eco-selftest: $(BUILD)/hymettus/eco12.def
	@mkdir -p $(SELFTEST)
	@$(call check_selftest,metal plan: the mapping,0,$(metal_plan),METAL ECO PLAN: 14 spare cells)
	@$(call check_selftest,metal plan: another decode,1,$(metal_plan) --net select_enc_ctrl=eco11__07187_,\
	  select_enc_ctrl decodes)
	@$(call check_selftest,metal plan: another level net,1,$(metal_plan) --net index_level=_02609_,\
	  B is not the named level net)
	@$(call check_selftest,metal plan: another hold net,1,$(metal_plan) --net hold=_07534_,\
	  next state is not load/hold as mapped)
	@$(call check_selftest,splice: a net the routes lack,1,$(metal_splice),net eco12_no_such_net is missing)

region_picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS='$(hymettus_picture_lefs)' \
	PICTURE_SPARES=$(BUILD)/hymettus/eco12_used_spares.txt PICTURE_PINS=$(BUILD)/hymettus/eco12_pins.txt \
	PICTURE_NETS=$(BUILD)/hymettus/eco12_nets.txt QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash flow/metal/picture.tcl > $(2:.png=_picture.log) 2>&1
$(BUILD)/hymettus/eco12_region.png: $(BUILD)/hymettus/eco12.def flow/metal/picture.tcl
	$(call region_picture,$<,$@)
$(BUILD)/hymettus/eco12_region_1_1.png: $(BUILD)/hymettus/eco12.def $(BUILD)/hymettus/start.def flow/metal/picture.tcl
	$(call region_picture,$(BUILD)/hymettus/start.def,$@)
