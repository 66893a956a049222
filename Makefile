include tools/tools.mk
-include checks.mk

BUILD := build
PARTITIONS := camera merge
LEVELS := $(PARTITIONS) hymettus
CORNERS := SS TT FF

PACKAGE := rtl/hymettus_pkg.sv
COMMON := $(sort $(wildcard rtl/common/*.sv))
FLOW_LIBRARY := $(filter-out flow/lib/picture.tcl flow/lib/flat_timing.tcl flow/lib/flat_reference.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# DESIGNS
camera_top := camera
camera_sources := $(PACKAGE) $(COMMON) $(sort $(wildcard rtl/camera/*.sv))
camera_blackboxes :=
merge_top := merge
merge_sources := $(PACKAGE) $(COMMON) $(sort $(wildcard rtl/merge/*.sv))
merge_blackboxes :=
hymettus_top := hymettus
hymettus_sources := $(PACKAGE) $(COMMON) $(sort $(wildcard rtl/camera/*.sv rtl/merge/*.sv rtl/top/*.sv))
hymettus_blackboxes := camera merge
# The partitions share one clock-tree script; the top has its own.
camera_clock_script := flow/lib/partition_clock.tcl
merge_clock_script := flow/lib/partition_clock.tcl
hymettus_clock_script := flow/hymettus/clock.tcl

.PHONY: all ci ci-placed placed views signoff early clean-stamps FORCE $(LEVELS) $(addsuffix -synth,$(LEVELS)) \
	$(addsuffix -floorplan,$(LEVELS)) $(addsuffix -place,$(LEVELS)) $(addsuffix -clock,$(LEVELS)) \
	$(addsuffix -route,$(LEVELS)) $(addsuffix -gds,$(LEVELS)) $(addsuffix -handoff,$(LEVELS)) \
	$(addsuffix -early,$(LEVELS)) $(addsuffix -views,$(LEVELS)) hymettus-eco bump-sources pin-files cell-counts \
	final-tree final-camera final-merge final-views final-signoff final-checks final-handoff final-pictures final-bench \
	final-bench-top \
	base-signoff base-checks handoff base-handoff final-handoff lock

all: placed
placed: $(LEVELS)
views: $(addsuffix -views,$(LEVELS)) $(addsuffix -gds,$(LEVELS)) $(addsuffix -handoff,$(LEVELS))
early: $(addsuffix -early,$(LEVELS))

# Checks of every landing: the flow through placement at every level with the equivalence of the camera's placed
# netlist, the bench with its coverage and mutants at every level and on the final revision's camera, and the final
# revision's bench with its coverage on the top (the top's design lists the partitions' views, so placement comes
# first), each level's constraints and taps, and the project's own floorplan, scan and reset checks. The fast grade's
# merge is laid out through placement beside the base's levels, with its early run and floorplan check. Four bench
# runs go side by side; the short one starts first, so that it does not wait behind a run with mutants.
ci:
	$(MAKE) -j2 ci-placed fast-ci
	$(MAKE) equivalence-camera
	$(MAKE) -j4 final-bench-top $(addprefix ci-bench-,$(LEVELS)) final-bench
	$(MAKE) -k early
	$(MAKE) -k floorplan-check scan-check xcheck slvt-check ir-source-check

# One level at a time: a level's target names its placement picture, whose DEF the placement stage writes.
ci-placed:
	$(MAKE) -j1 placed

# Both cards and the fast grade from a clean checkout: the standard card (the base), the customer's card (the final
# revision) and the standard card at 869 ps. Every level to GDS and its views, the sign-off command at each level,
# one whole run at a time, the project's own checks, and each card's hand-off folder. The project's copies of the
# locked limits are compared first. Under -j the final revision and the fast grade are built while the base's runs
# go on, and their runs wait for the base's. Each run goes on after a failed one, so that one pass shows every level;
# the verdicts of all nine then decide. Release 1.1's ECO (release_1_1.mk, flow/eco) and release 1.2's metal-only
# change (release_1_2.mk, flow/metal) are not built here: they run at commits 675c9d7 and 3a31583.
SIGNOFF_FLAGS ?= --record
VERDICT_FLAGS = $(if $(filter --release,$(SIGNOFF_FLAGS)),--release)

signoff: lock base-checks final-checks fast-checks
	$(MAKE) handoff
	$(MAKE) final-pictures fast-pictures
	python3 scripts/signoff_verdicts.py $(VERDICT_FLAGS) $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level)/report.json) \
	  $(foreach config,$(FINAL_CONFIGS),$(FINAL)/build/signoff/$(config)/report.json) \
	  $(foreach config,$(FAST_CONFIGS),$(FAST)/build/signoff/$(config)/report.json)

lock:
	signoff lock

base-signoff: views
	-signoff run signoff/camera.toml $(SIGNOFF_FLAGS)
	-signoff run signoff/merge.toml $(SIGNOFF_FLAGS)
	-signoff run signoff/hymettus.toml $(SIGNOFF_FLAGS)

base-checks: base-signoff
	$(MAKE) -k checks flat-timing CHECK_AT=routed
	$(MAKE) cell-counts

# HAND-OFF
# One folder a card under $(BUILD)/handoff, with a manifest: see scripts/handoff.py. base is the standard card and
# final the customer's card. The merge's views are the base's in both, with the sign-off report of each tree, and
# the pin-order file is one file. The SDC of each level and mode is the one that the timer writes on
# the routed netlist (handoff_sdc.mk). The sign-off reports must be there: make signoff runs this target last.
HANDOFF_LEVELS = camera:$(camera_routed):camera$(1) merge:$(merge_routed):merge$(1) hymettus:$(hymettus_routed):hymettus$(1)

handoff: base-handoff final-handoff fast-handoff

base-handoff: views
	$(MAKE) handoff-sdc
	python3 scripts/handoff.py --build $(BUILD) --tree . --out $(BUILD)/handoff/base $(call HANDOFF_LEVELS,)

# CELL COUNTS
# Standard cells of every level, synthesized and placed without fill, decap and taps, and their sum.
cell-counts:
	python3 scripts/cell_counts.py --build $(BUILD) $(foreach level,$(LEVELS),--stage $(level)=$($(level)_routed)) \
	  $(if $(filter release_1_2,$(REVISION)),--used-spares hymettus=$(BUILD)/hymettus/eco12_used_spares.txt)

# FLAT TIMING
# The top's final netlist with every partition's netlist and parasitics, each mode at the slow and fast corner.
flat-timing: $(foreach corner,SS FF,$(foreach mode,func shift,flat-timing-$(mode)-$(corner)))

# The port budgets count from the top's reference registers as sign-off picks them, with the partitions as macros.
flat_env = FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_BUILD=$(BUILD) \
	FLAT_REFERENCE=$(BUILD)/flat/reference_$*.tcl FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow}
flat-timing-%: $(BUILD)/hymettus/final.v $(BUILD)/camera/final.v $(BUILD)/merge/final.v
	@mkdir -p $(BUILD)/flat
	$(flat_env) openroad -no_splash -exit flow/lib/flat_reference.tcl > $(BUILD)/flat/reference_$*.log 2>&1 \
	|| (tail -5 $(BUILD)/flat/reference_$*.log; exit 1)
	$(flat_env) sta -no_splash -exit flow/lib/flat_timing.tcl > $(BUILD)/flat/$*.log 2>&1 \
	|| (grep -A1 '^FLAT' $(BUILD)/flat/$*.log; exit 1)
	@grep '^FLAT' $(BUILD)/flat/$*.log

CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/ci-$*

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes: its stamp is rewritten only then.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES OF ONE LEVEL
define level_stages
INPUTS_$(1)/synth := $$($(1)_sources) constraints/$(1)_func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk
INPUTS_$(1)/floorplan := $(BUILD)/$(1)/synth.v constraints/$(1)_func.sdc $(FLOW_LIBRARY) \
	flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$($(1)_floorplan_inputs)
INPUTS_$(1)/place := $(BUILD)/$(1)/floorplan.odb constraints/$(1)_func.sdc $(FLOW_LIBRARY) flow/$(1)/setup.tcl \
	$$($(1)_floorplan_inputs)
INPUTS_$(1)/clock := $(BUILD)/$(1)/place.odb constraints/$(1)_func.sdc $(FLOW_LIBRARY) flow/$(1)/setup.tcl \
	$$($(1)_clock_script) $$($(1)_floorplan_inputs)
INPUTS_$(1)/route := $(BUILD)/$(1)/clock.odb constraints/$(1)_func.sdc $(FLOW_LIBRARY) flow/$(1)/setup.tcl \
	$$($(1)_floorplan_inputs)
INPUTS_$(1)/gds := $(BUILD)/$(1)/$$($(1)_routed).odb flow/lib/gds.tcl $$($(1)_gds_inputs)
INPUTS_$(1)/handoff := $(BUILD)/$(1)/$$($(1)_routed).odb flow/lib/handoff.tcl constraints/$(1)_func.sdc

$(BUILD)/$(1)/synth.sum: $$(INPUTS_$(1)/synth)
$(BUILD)/$(1)/floorplan.sum: $$(INPUTS_$(1)/floorplan)
$(BUILD)/$(1)/place.sum: $$(INPUTS_$(1)/place)
$(BUILD)/$(1)/clock.sum: $$(INPUTS_$(1)/clock)
$(BUILD)/$(1)/route.sum: $$(INPUTS_$(1)/route)
$(BUILD)/$(1)/gds.sum: $$(INPUTS_$(1)/gds)
$(BUILD)/$(1)/handoff.sum: $$(INPUTS_$(1)/handoff)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$$(call synthesize,$(1),$$($(1)_top),$$($(1)_sources),constraints/$(1)_func.sdc,$$($(1)_blackboxes),$$@)
	python3 scripts/vt_share.py $$@

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call route,$(1),flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(call route,$(1),flow/lib/place.tcl,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/clock.odb: $(BUILD)/$(1)/clock.sum
	$$(call route,$(1),$$($(1)_clock_script),$(BUILD)/$(1)/clock.log)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def &: $(BUILD)/$(1)/route.sum
	$$(call route,$(1),flow/lib/route.tcl,$(BUILD)/$(1)/route.log)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	ROUTED_STAGE=$$($(1)_routed) $$(call route,$(1),flow/lib/gds.tcl,$(BUILD)/$(1)/gds.log)

$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/handoff.sum
	ROUTED_STAGE=$$($(1)_routed) $$(call route,$(1),flow/lib/handoff.tcl,$(BUILD)/$(1)/handoff.log)

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_LEFS='$$($(1)_picture_lefs)' \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl > $$(@:.png=_picture.log) 2>&1

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-clock: $(BUILD)/$(1)/clock.odb
$(1)-route: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$$($(1)_routed).png
$(1)-handoff: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final.spef
$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png

# Constraints and taps of the placed level, by the sign-off command's early run.
$(1)-early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def
endef

# TIMING VIEWS OF A PARTITION
# Each corner is written in a session of its own, so that no view takes the slow corner's clock-to-output. Views of
# the placed partition serve the top's placement; its clock tree needs views of the clock stage (VIEW_STAGE=clock),
# since before the tree the clock pin carries every register's load.
# A level's own view stage and script (camera_view_stage, camera_view_script) stand in for these where set.
VIEW_STAGE ?= final
define partition_views
$(1)_view_stage ?= $(VIEW_STAGE)
$(1)_view_script ?= flow/lib/views.tcl
INPUTS_$(1)/views := $(BUILD)/$(1)/$$($(1)_view_stage).odb constraints/$(1)_func.sdc $(FLOW_LIBRARY) flow/$(1)/setup.tcl \
	$$($(1)_view_inputs)
$(BUILD)/$(1)/views.sum: $$(INPUTS_$(1)/views)
$(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/views.sum
	VIEW_CORNER=SS VIEW_STAGE=$$($(1)_view_stage) $$(call route,$(1),$$($(1)_view_script),$(BUILD)/$(1)/views_SS.log)
$(BUILD)/$(1)/$(1)_TT.lib: $(BUILD)/$(1)/views.sum
	VIEW_CORNER=TT VIEW_STAGE=$$($(1)_view_stage) $$(call route,$(1),$$($(1)_view_script),$(BUILD)/$(1)/views_TT.log)
$(BUILD)/$(1)/$(1)_FF.lib: $(BUILD)/$(1)/views.sum
	VIEW_CORNER=FF VIEW_STAGE=$$($(1)_view_stage) $$(call route,$(1),$$($(1)_view_script),$(BUILD)/$(1)/views_FF.log)
$(1)-views: $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/$(1).lef
$(1): $(1)-views
endef

# Every level reads its frozen pins; the top stands on the partitions' views too.
camera_floorplan_inputs := flow/camera/pins.txt
merge_floorplan_inputs := flow/merge/pins.txt
hymettus_floorplan_inputs := flow/hymettus/pins.txt \
	$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(partition)/$(partition)_$(corner).lib))
hymettus_picture_lefs := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef)
hymettus_gds_inputs := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)

# ROUTED STAGE
# The routed database that GDS, hand-off views and sign-off read: the route stage's, or at the top that of a timing
# ECO round on extracted wires after it.
camera_routed := final
merge_routed := final
hymettus_routed := eco
INPUTS_hymettus/eco := $(BUILD)/hymettus/final.odb constraints/hymettus_func.sdc $(FLOW_LIBRARY) \
	flow/hymettus/setup.tcl flow/hymettus/eco.tcl $(hymettus_floorplan_inputs)
$(BUILD)/hymettus/eco.sum: $(INPUTS_hymettus/eco)
$(BUILD)/hymettus/eco.odb $(BUILD)/hymettus/eco.def &: $(BUILD)/hymettus/eco.sum
	$(call route,hymettus,flow/hymettus/eco.tcl,$(BUILD)/hymettus/eco.log)
hymettus-eco: $(BUILD)/hymettus/eco.odb

# SPARE CELLS
# A stage after the routed one, for the customer's card (FINAL_VARIABLES): groups of spare cells in free sites of the
# routed camera and top, and only their tie nets routed anew. The base has none.
camera_spare_start := final
camera_spare_groups := 11
hymettus_spare_start := eco
hymettus_spare_groups := 20
SPARE_FLOW := flow/eco/spares.tcl flow/eco/functional.tcl flow/lib/eco.tcl
define spare_stage
INPUTS_$(1)/spares := $(BUILD)/$(1)/$$($(1)_spare_start).odb $(SPARE_FLOW) $(FLOW_LIBRARY) flow/$(1)/setup.tcl \
	constraints/$(1)_func.sdc $$($(1)_floorplan_inputs)
$(BUILD)/$(1)/spares.sum: $$(INPUTS_$(1)/spares)
$(BUILD)/$(1)/spares.odb $(BUILD)/$(1)/spares.def &: $(BUILD)/$(1)/spares.sum
	SPARE_START=$$($(1)_spare_start) SPARE_GROUPS=$$($(1)_spare_groups) \
	$$(call route,$(1),flow/eco/spares.tcl,$(BUILD)/$(1)/spares.log)
endef
$(foreach level,camera hymettus,$(eval $(call spare_stage,$(level))))

# TIMING VIEWS OF THE TOP
# LEF and Liberty of the routed top for the chip, one corner a session as for the partitions.
INPUTS_hymettus/views = $(BUILD)/hymettus/$(hymettus_routed).odb constraints/hymettus_func.sdc $(FLOW_LIBRARY) \
	flow/hymettus/setup.tcl flow/hymettus/views.tcl $(hymettus_floorplan_inputs)
$(BUILD)/hymettus/views.sum: $(INPUTS_hymettus/views)
$(BUILD)/hymettus/hymettus_SS.lib $(BUILD)/hymettus/hymettus.lef &: $(BUILD)/hymettus/views.sum
	VIEW_CORNER=SS ROUTED_STAGE=$(hymettus_routed) $(call route,hymettus,flow/hymettus/views.tcl,$(BUILD)/hymettus/views_SS.log)
$(BUILD)/hymettus/hymettus_TT.lib: $(BUILD)/hymettus/views.sum
	VIEW_CORNER=TT ROUTED_STAGE=$(hymettus_routed) $(call route,hymettus,flow/hymettus/views.tcl,$(BUILD)/hymettus/views_TT.log)
$(BUILD)/hymettus/hymettus_FF.lib: $(BUILD)/hymettus/views.sum
	VIEW_CORNER=FF ROUTED_STAGE=$(hymettus_routed) $(call route,hymettus,flow/hymettus/views.tcl,$(BUILD)/hymettus/views_FF.log)
hymettus-views: $(foreach corner,$(CORNERS),$(BUILD)/hymettus/hymettus_$(corner).lib) $(BUILD)/hymettus/hymettus.lef

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# PIN ORDER AND FROZEN PINS
# The pin files were written once from the routed base; this target writes them again from the layouts in the build.
flow/hymettus/south_pins.txt: scripts/pin_order.py
	python3 scripts/pin_order.py > $@

pin-files:
	$(foreach level,$(LEVELS),python3 scripts/pin_file.py $(level) $(BUILD)/$(level)/$($(level)_routed).def \
	  > flow/$(level)/pins.txt &&) true

# POWER SOURCES
# Feed points of the top under its bump pads, written into the sign-off configuration from the routed top's straps.
bump-sources: $(BUILD)/hymettus/eco.def
	python3 scripts/bump_sources.py $< --write signoff/hymettus.toml

# FINAL REVISION
# The final revision is the customer's card: the base with the patches of eco/final applied in name order (the
# camera's flow settings, the RTL's, then the bench's), then the RTL and bench patches of releases 1.1 and 1.2 (the
# top's ENC_INDEX_COUNT, ENC_CTRL[3] and ID), in a tree of its own under $(FINAL). Its camera and top are built again
# there in the frozen outlines and pins, and each takes spare cells on its routed layout, so that later changes can be
# made in metal; their routed stage there is spares. The merge is the base's: its build folder is copied with its
# stamps, so the tree never rebuilds it, and final-views fails if any of its netlists, layouts or views differ from
# the base's.
FINAL := $(BUILD)/final
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch)) $(foreach release,1_1 1_2,eco/release_$(release)/rtl.patch \
	eco/release_$(release)/tb.patch)
FINAL_VARIABLES := camera_routed=spares hymettus_routed=spares camera_view_stage=spares \
	camera_view_script=flow/eco/views.tcl camera_view_inputs=flow/eco/views.tcl
FINAL_MAKE = $(MAKE) -C $(FINAL)/tree $(FINAL_VARIABLES)
FINAL_CONFIGS := camera_final merge_final hymettus_final

# TREES OF THE REVISIONS
# A revision's tree holds the committed files with its patches applied in the order given, beside its own build
# folder: $(1) the revision's folder, $(2) the patches.
define revision_tree
	rm -rf $(1)/tree
	mkdir -p $(1)/tree $(1)/build
	git ls-files -z | tar --null -T - -c | tar -x -C $(1)/tree
	for patch in $(2); do patch -s -p1 -d $(1)/tree < $$patch || exit 1; done
	ln -s ../build $(1)/tree/build
endef

# Sign-off runs in a revision's tree, one after the other, each going on after a failed one, with the run table
# carried into the tree and back: $(1) the tree, $(2) the configurations.
define newline


endef
tree_signoff = cp runs/signoff.csv $(1)/runs/signoff.csv$(foreach config,$(2),$(newline)-cd $(1) && \
	signoff run signoff/$(config).toml $(SIGNOFF_FLAGS))$(newline)cp $(1)/runs/signoff.csv runs/signoff.csv

final-tree:
	$(call revision_tree,$(FINAL),$(FINAL_PATCHES))

final-merge: $(addprefix $(BUILD)/merge/,final.def final.gds final.v final.sdc final.spef merge.lef $(CORNERS:%=merge_%.lib))
	rm -rf $(FINAL)/build/merge
	cp -a $(BUILD)/merge $(FINAL)/build/merge

# The camera needs nothing of the base's build, so under -j it starts at once.
final-camera: final-tree
	$(FINAL_MAKE) camera-views camera-gds camera-handoff

final-views: final-camera final-merge
	$(FINAL_MAKE) hymettus-gds hymettus-handoff hymettus-views
	for file in synth.v final.def final.gds final.v final.sdc final.spef merge.lef $(CORNERS:%=merge_%.lib); do \
	  cmp $(BUILD)/merge/$$file $(FINAL)/build/merge/$$file || exit 1; done

# Within make signoff, the final revision's runs follow the base's (one whole run at a time); the run table is
# carried into the final tree and back, so that it keeps the rows of both. The merge's database is the base's, but its
# bench is the whole block's, so its report in the base tree names the base camera's RTL and bench as inputs, and the
# top's sign-off finds it out of date in the final tree. The final tree therefore judges the same merge database again
# (merge_final) with the final revision's bench; it has no [frozen] table, since its layout is the base's file.
final-signoff: final-views $(if $(filter signoff,$(MAKECMDGOALS)),base-signoff)
	$(call tree_signoff,$(FINAL)/tree,$(FINAL_CONFIGS))

final-checks: final-signoff
	$(FINAL_MAKE) -k checks flat-timing cell-counts CHECK_AT=routed REVISION=final

final-handoff: final-views
	$(FINAL_MAKE) handoff-sdc
	python3 scripts/handoff.py --build $(FINAL)/build --tree $(FINAL)/tree --out $(BUILD)/handoff/final \
	  camera:spares:camera_final merge:final:merge_final hymettus:spares:hymettus_final

# Routed pictures of the customer's card's top and camera, spares marked by name in neither.
final-pictures: final-views
	$(FINAL_MAKE) $(BUILD)/hymettus/spares.png $(BUILD)/camera/spares.png

# CI runs the final revision's camera bench with its mutants, and its top's bench with coverage only; the top's
# mutants run in its sign-off run, to keep CI short.
final-bench: final-tree
	$(FINAL_MAKE) ci-bench-camera_final

final-bench-top: final-tree
	$(FINAL_MAKE) ci-bench-hymettus_final CI_BENCH_CHECKS=lock,design,bench,coverage

clean-stamps:
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/*.sum)

include tools/equivalence.mk
include handoff_sdc.mk
include fast.mk
