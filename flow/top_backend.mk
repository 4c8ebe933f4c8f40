# TOP BACK END
# The top's clock tree, routing and GDS, each stage from the database of the one before. The top reads the
# partitions by their routed timing views and merges their routed layouts. Each top level reads the partitions of
# its own build folders.
-include tools/top_backend.mk

TOP_PARTITIONS := rot_lane rot_buffer
top_partition_views = $(foreach level,$(TOP_PARTITION_BUILDS_$(1)),$(foreach corner,ss tt ff, \
	build/$(level)/final_views/$(call design_of,$(level))_$(corner).lib))
top_partition_lefs = $(foreach level,$(TOP_PARTITION_BUILDS_$(1)),build/$(level)/final_views/$(call design_of,$(level)).lef)
top_partition_gds = $(foreach level,$(TOP_PARTITION_BUILDS_$(1)),build/$(level)/final.gds)
TOP_PARTITION_VIEWS := $(call top_partition_views,rot_top)
TOP_PARTITION_LEFS := $(call top_partition_lefs,rot_top)
TOP_BACKEND_SCRIPTS := flow/rot_top/backend.tcl flow/timing_summary.tcl flow/common.tcl flow/rot_top.tcl
top_backend_stage = FLOW_TREE_OPTIONS="$(TOP_TREE_OPTIONS)" FLOW_STAGE_CHECKS="$(TOP_STAGE_CHECKS_$(1))" \
	$(call top_stage,$(1),$(2))

# GDS
# KLayout streams the routed DEF, reads the partitions' routed layouts into their cells, and the kit's cell
# layouts into the rest. The SRAMs inside the partitions have no layout and stay empty.
top_finish_lefs = $(ASAP7_TECH_LEF) $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(addprefix $(CURDIR)/,$(call top_partition_lefs,$(1)))
top_finish_gds = $(addprefix $(CURDIR)/,$(call top_partition_gds,$(1))) \
	$(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_FINISH_LEFS := $(call top_finish_lefs,rot_top)
TOP_FINISH_GDS := $(call top_finish_gds,rot_top)

define top_backend_rules
# The placement builds the scan enable tree by a script of its own.
build/$(1)/place.odb: flow/rot_top/scan_enable_tree.tcl

build/$(1)/cts.odb: build/$(1)/place.odb flow/rot_top/cts.tcl $(TOP_BACKEND_SCRIPTS) flow/$(1).tcl \
		$(wildcard constraints/$(1)/*.sdc constraints/rot_top/*.sdc) $(call top_partition_views,$(1))
	$$(call top_backend_stage,cts,$(1))

build/$(1)/route.odb build/$(1)/route.spef &: build/$(1)/cts.odb flow/rot_top/route.tcl $(TOP_BACKEND_SCRIPTS) \
		flow/$(1).tcl
	$$(call top_backend_stage,route,$(1))

# The partitions' clock branches are balanced again on the extracted wires of the routed top. A top with a timing
# ECO writes the balanced layout for it.
build/$(1)/$(TOP_BALANCED_$(1)).odb build/$(1)/$(TOP_BALANCED_$(1)).def build/$(1)/$(TOP_BALANCED_$(1)).v \
		build/$(1)/$(TOP_BALANCED_$(1)).spef &: build/$(1)/route.odb build/$(1)/route.spef flow/rot_top/balance.tcl \
		$(TOP_BACKEND_SCRIPTS) flow/$(1).tcl
	$$(call top_backend_stage,balance,$(1))

build/$(1)/final.gds: build/$(1)/final.def flow/finish.py $(call top_partition_lefs,$(1)) $(call top_partition_gds,$(1))
	klayout -zz -r flow/finish.py -rd def_file=$$< -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(call top_finish_lefs,$(1))" -rd gds_files="$(call top_finish_gds,$(1))" \
		-rd allow_empty='$(FINISH_EMPTY)' -rd out_file=$$@ 2>&1 | tee build/$(1)/finish.log; \
	test $$$${PIPESTATUS[0]} -eq 0

.PRECIOUS: build/$(1)/cts.odb build/$(1)/route.odb build/$(1)/route.spef build/$(1)/final.odb build/$(1)/final.def \
	build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.gds build/$(1)/$(TOP_BALANCED_$(1)).odb \
	build/$(1)/$(TOP_BALANCED_$(1)).def build/$(1)/$(TOP_BALANCED_$(1)).v build/$(1)/$(TOP_BALANCED_$(1)).spef
endef
TOP_BALANCED_rot_top := final
TOP_BALANCED_rot_top_$(GRADE) := balanced
$(foreach level,$(TOP_LEVELS),$(eval $(call top_backend_rules,$(level))))

# TIMING ECO
# The grade's last setup misses are repaired on the routed and balanced database, as a stage of its own.
build/rot_top_$(GRADE)/final.odb build/rot_top_$(GRADE)/final.def build/rot_top_$(GRADE)/final.v \
		build/rot_top_$(GRADE)/final.spef &: build/rot_top_$(GRADE)/balanced.odb build/rot_top_$(GRADE)/balanced.spef \
		flow/rot_top/timing_eco.tcl $(TOP_BACKEND_SCRIPTS) flow/rot_top_$(GRADE).tcl
	$(call top_backend_stage,timing_eco,rot_top_$(GRADE))

# PARTITION ABSTRACTS
# Each partition's abstract from its routed database, for the top's GDS and sign-off.
define top_partition_lef_rule
build/$(1)/final_views/$(call design_of,$(1)).lef: build/$(1)/final.odb flow/rot_top/partition_lef.tcl flow/common.tcl \
		flow/$(1).tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $$(call PNR_STAGE,build/$(1)/final_views_lef) flow/rot_top/partition_lef.tcl
endef
$(foreach level,$(FLOW_LEVELS) $(GRADE_FLOW_LEVELS),$(eval $(call top_partition_lef_rule,$(level))))

.PRECIOUS: $(foreach level,$(TOP_LEVELS),$(call top_partition_lefs,$(level)))

# PICTURE
$(addsuffix /images/final.png,$(addprefix build/,$(TOP_LEVELS))): build/%/images/final.png: build/%/final.def flow/image.tcl
	$(flow_viewer) -log build/$*/image_final.log flow/image.tcl

$(addsuffix /images/final.png,$(addprefix build/,$(TOP_LEVELS))): FLOW_PICTURE = final

# BUMPS
# The sign-off configuration feeds each supply net at its bumps: points of its M9 straps under each pad, on a grid
# of 50 um for each rail with 16 um pads.
BUMP_PITCH := 50
BUMP_PAD := 16

signoff/%.bumps.toml: build/%/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) > $@.tmp
	mv $@.tmp $@

# TARGETS
# Sign-off of the released top reads the configuration named by TOP_SIGNOFF, so that a copy can point to other
# views.
TOP_SIGNOFF ?= signoff/rot_top.toml
TOP_SIGNOFF_rot_top = $(TOP_SIGNOFF)
TOP_SIGNOFF_rot_top_$(GRADE) := signoff/rot_top_$(GRADE).toml

$(addprefix cts-,$(TOP_LEVELS)): cts-%: build/%/cts.odb
	@cat build/$*/reports/clock_arrivals_cts.rpt build/$*/reports/timing_cts.rpt

$(addprefix route-,$(TOP_LEVELS)): route-%: build/%/final.def
	@cat build/$*/reports/clock_arrivals_final.rpt build/$*/reports/timing_final.rpt

$(addprefix gds-,$(TOP_LEVELS)): gds-%: build/%/final.gds build/%/images/final.png ;

define top_signoff_rules
signoff-$(1): build/$(1)/final.def build/$(1)/final.gds $(call top_partition_lefs,$(1)) signoff/$(1).bumps.toml
	signoff run $$(TOP_SIGNOFF_$(1)) --out build/signoff_$(1)

slack-$(1): build/$(1)/final.def build/$(1)/final.gds $(call top_partition_lefs,$(1))
	signoff run $$(TOP_SIGNOFF_$(1)) --only slack,electrical --out build/signoff_slack_$(1)
endef
$(foreach level,$(TOP_LEVELS),$(eval $(call top_signoff_rules,$(level))))

.PHONY: $(foreach target,cts route gds signoff slack,$(addprefix $(target)-,$(TOP_LEVELS)))

# SOUTH ROW CHANNEL TRIAL
# The best layout of the fourth attempt at the grade top's global route overflow, from the grade top's scan
# database through placement, the tree and the routing stage's global route and repair, where a trial is judged.
# It is no part of the release.
SOUTH_TRIAL := rot_top_$(GRADE)_south

trial-south-channel: build/rot_top_$(GRADE)/scan.odb flow/rot_top/south_channel.tcl flow/$(SOUTH_TRIAL).tcl
	mkdir -p build/$(SOUTH_TRIAL)/reports && cp $< build/$(SOUTH_TRIAL)/scan.odb
	for stage in place cts route; do \
		FLOW_TREE_OPTIONS="$(TOP_TREE_OPTIONS)" FLOW_ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS) FLOW_LEVEL=$(SOUTH_TRIAL) \
			FLOW_BUILD=build/$(SOUTH_TRIAL) $(PNR) -log build/$(SOUTH_TRIAL)/$$stage.log flow/rot_top/$$stage.tcl \
			> /dev/null || exit 1; \
	done
	grep -h '^timing route_repair' build/$(SOUTH_TRIAL)/route.log
	sed -n '/Final congestion report/,/^Total/p' build/$(SOUTH_TRIAL)/reports/route_global.rpt

.PHONY: trial-south-channel

# CONGESTION PICTURE
# A top's placement after the tree, with the congested gcells of the routing stage's first global route (red) and
# of its route after repair (orange), drawn by KLayout.
build/%/images/route_congestion.png: build/%/cts.def build/%/reports/route_congestion_first.rpt scripts/layout_boxes.tcl \
		scripts/read_layout.tcl scripts/draw_congestion.py
	mkdir -p $(@D)
	$(flow_env) FLOW_DEF=$< FLOW_BOXES=build/$*/layout_boxes.txt $(VIEWER) -log build/$*/layout_boxes.log \
		scripts/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) scripts/draw_congestion.py --boxes build/$*/layout_boxes.txt \
		--first build/$*/reports/route_congestion_first.rpt --repair build/$*/reports/route_congestion.rpt \
		--title "$* routing stage: first global route (red), after repair (orange)" --out $@
