# LAYOUT
FLOW_LEVELS := rot_lane rot_buffer
GRADE_FLOW_LEVELS := rot_lane_$(GRADE) rot_buffer_$(GRADE)

# A speed grade's level builds the module of the released level whose name it extends.
design_of = $(patsubst %_$(GRADE),%,$(1))
VIEWER := openroad -no_init -no_splash -threads $(THREADS) -exit

# PNR_STAGE runs a stage script in the router and logs to the path given, with .log added.
-include tools/pnr.mk
PNR_STAGE ?= $(PNR) -log $(1).log

flow_env = FLOW_LEVEL=$* FLOW_BUILD=build/$*
flow_stage = $(flow_env) $(call PNR_STAGE,build/$*/$(1)) flow/$(1).tcl
flow_viewer = $(flow_env) FLOW_STAGE=$(FLOW_PICTURE) QT_QPA_PLATFORM=offscreen $(VIEWER)

# STAGES
# Each stage reads the database of the stage before, so make restarts from the first stage whose inputs changed.
build/%/floorplan.odb: build/%/synth.v flow/floorplan.tcl flow/common.tcl flow/%.tcl constraints/%/flow.sdc \
		$(RELEASE_CONSTRAINTS) $(wildcard macros/*/*.lef macros/*/*.lib)
	$(call flow_stage,floorplan)

build/%/pdn.odb: build/%/floorplan.odb flow/pdn.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,pdn)

build/%/scan.odb: build/%/pdn.odb flow/scan.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,scan)

build/%/place.odb: build/%/scan.odb flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,place)

build/%/groute.odb: build/%/place.odb flow/groute.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,groute)

# The placement stage writes its DEF beside the database. Make still runs this rule after that stage where it
# found no DEF when it started, so the rule writes the DEF only where it is missing or older than the database,
# as for a database copied in from another folder, and never over the stage's own.
build/%/place.def: build/%/place.odb
	test $@ -nt $< || { printf '%s\n' 'read_db $<' 'write_def $@.part' | \
		$(PNR) -log build/$*/place_def.log /dev/stdin > /dev/null && mv $@.part $@; }

# ABSTRACTS
# Each partition's abstract and its timing view at each corner, written from the placed partition, every view in
# a session of its own.
VIEW_CORNERS := ss tt ff
VIEW_STAGE := place
partition_views = $(foreach level,$(1),build/$(level)/views/$(call design_of,$(level)).lef \
	$(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(call design_of,$(level))_$(corner).lib))
PARTITION_VIEWS := $(call partition_views,$(FLOW_LEVELS))
view_stage = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_STAGE=$(VIEW_STAGE) FLOW_VIEW=$(2) \
	$(call PNR_STAGE,build/$(1)/views_$(2)) flow/views.tcl

define view_rules
build/$(1)/views/$(call design_of,$(1)).lef: build/$(1)/$(VIEW_STAGE).odb flow/views.tcl flow/common.tcl flow/$(1).tcl
	$$(call view_stage,$(1),lef)

build/$(1)/views/$(call design_of,$(1))_%.lib: build/$(1)/$(VIEW_STAGE).odb flow/views.tcl flow/common.tcl \
		flow/$(1).tcl constraints/$(1)/views.sdc constraints/$(1)/ports.sdc constraints/partition_clock.sdc
	$$(call view_stage,$(1),$$*)
endef
$(foreach level,$(FLOW_LEVELS) $(GRADE_FLOW_LEVELS),$(eval $(call view_rules,$(level))))

# TOP STAGES
# The top places the partitions by their abstracts, so its floorplan waits for their views. Its floorplan, grid
# and placement have scripts of their own in flow/rot_top/, and the scan and global route stages are shared. Each
# top level names the build folders of its partitions.
TOP_LEVELS := rot_top rot_top_$(GRADE)
TOP_PARTITION_BUILDS_rot_top := $(FLOW_LEVELS)
TOP_PARTITION_BUILDS_rot_top_$(GRADE) := $(GRADE_FLOW_LEVELS)
top_stage = FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2) $(call PNR_STAGE,build/$(2)/$(1)) flow/rot_top/$(1).tcl

define top_stage_rules
build/$(1)/floorplan.odb: build/$(1)/synth.v flow/rot_top/floorplan.tcl flow/common.tcl flow/rot_top.tcl flow/$(1).tcl \
		$(wildcard constraints/$(1)/*.sdc constraints/rot_top/*.sdc) \
		$(foreach level,$(TOP_PARTITION_BUILDS_$(1)),build/$(level)/views/$(call design_of,$(level)).lef \
			build/$(level)/views/$(call design_of,$(level))_ss.lib)
	$$(call top_stage,floorplan,$(1))

build/$(1)/pdn.odb: build/$(1)/floorplan.odb flow/rot_top/pdn.tcl flow/common.tcl flow/rot_top.tcl flow/$(1).tcl
	$$(call top_stage,pdn,$(1))

build/$(1)/scan.odb build/$(1)/groute.odb: flow/rot_top.tcl

build/$(1)/place.odb: build/$(1)/scan.odb flow/rot_top/place.tcl flow/rot_top/scan_chains.tcl flow/spares.tcl flow/common.tcl \
		flow/rot_top.tcl flow/$(1).tcl
	$$(call top_stage,place,$(1))
endef
$(foreach level,$(TOP_LEVELS),$(eval $(call top_stage_rules,$(level))))

# A grade's partition stages also follow the released level's settings.
$(foreach level,$(GRADE_FLOW_LEVELS),$(eval \
	$(foreach stage,floorplan pdn scan place groute,build/$(level)/$(stage).odb): flow/$(call design_of,$(level)).tcl))
$(foreach level,$(GRADE_FLOW_LEVELS),$(eval build/$(level)/floorplan.odb: $(wildcard constraints/$(level)/*.sdc)))

# REPORTS
build/%/reports/timing_place.rpt: build/%/place.odb flow/timing.tcl
	$(flow_env) FLOW_STAGE=place $(PNR) -log build/$*/timing_place.log flow/timing.tcl

build/%/reports/checks_place.rpt: build/%/place.odb flow/checks.tcl
	$(flow_env) FLOW_STAGE=place $(PNR) -log build/$*/checks_place.log flow/checks.tcl
	grep '^check ' build/$*/checks_place.log > $@

build/%/reports/floorplan_check.rpt: build/%/place.def scripts/check_floorplan.tcl scripts/read_layout.tcl flow/common.tcl \
		flow/%.tcl \
		signoff/%.limits.toml
	$(flow_env) FLOW_DEF=build/$*/place.def $(VIEWER) -log build/$*/floorplan_check.log scripts/check_floorplan.tcl
	grep '^check ' build/$*/floorplan_check.log > $@

# SPARE CELLS
# A level's spare islands against its plan, on the placed and on the routed DEF, with the list of spares. The
# partitions' floorplan check holds the same items. The fault target passes only when the check fails on a copy with an island removed and on
# one with an island moved.
define spare_check_rule
build/%/reports/spare_check_$(1).rpt: build/%/$(1).def scripts/check_spares.tcl scripts/read_layout.tcl flow/common.tcl \
		flow/%.tcl
	$$(flow_env) FLOW_DEF=build/$$*/$(1).def FLOW_SPARE_LIST=build/$$*/reports/spares_$(1).tsv $$(VIEWER) -log build/$$*/spare_check_$(1).log scripts/check_spares.tcl
	grep '^check ' build/$$*/spare_check_$(1).log > $$@
endef
$(foreach stage,place final,$(eval $(call spare_check_rule,$(stage))))

check-spares-fault-%: build/%/place.def
	python3 tests/faults/spare_island.py --def $< --out build/$*/spare_faults --level $* --build build/$* \
		--viewer "$(VIEWER)"

# PICTURES
# The router draws no pictures, so OpenROAD draws them from the DEF that each stage writes beside its database.
build/%/images/floorplan.png: build/%/floorplan.odb flow/image.tcl
	$(flow_viewer) -log build/$*/image_floorplan.log flow/image.tcl

build/%/images/place.png: build/%/place.def flow/image.tcl
	$(flow_viewer) -log build/$*/image_place.log flow/image.tcl

build/%/images/groute_congestion.png: build/%/groute.odb flow/image.tcl
	FLOW_CONGESTION=1 $(flow_viewer) -log build/$*/image_congestion.log flow/image.tcl

# The spare islands of a grade's level, highlighted over its routed outline.
build/%/images/spares.png: build/%/final.def flow/image.tcl
	FLOW_HIGHLIGHT='spare_*' FLOW_PICTURE_NAME=spares $(flow_viewer) -log build/$*/image_spares.log flow/image.tcl

build/%/images/spares.png: FLOW_PICTURE = final
build/%/images/floorplan.png: FLOW_PICTURE = floorplan
build/%/images/place.png: FLOW_PICTURE = place
build/%/images/groute_congestion.png: FLOW_PICTURE = groute

.PRECIOUS: build/%/floorplan.odb build/%/pdn.odb build/%/scan.odb build/%/place.odb build/%/place.def \
	build/%/groute.odb build/%/reports/timing_place.rpt build/%/reports/checks_place.rpt \
	build/%/reports/floorplan_check.rpt build/%/reports/spare_check_place.rpt build/%/reports/spare_check_final.rpt \
	build/%/images/floorplan.png build/%/images/place.png build/%/images/spares.png \
	build/%/images/groute_congestion.png

# TARGETS
floorplan-%: build/%/floorplan.odb build/%/images/floorplan.png ;

place-%: build/%/reports/timing_place.rpt build/%/reports/floorplan_check.rpt build/%/images/place.png
	@cat build/$*/reports/floorplan_check.rpt
	@head -3 build/$*/reports/timing_place.rpt

groute-%: place-% build/%/groute.odb build/%/images/groute_congestion.png
	@sed -n '/Final congestion report/,/^Total/p' build/$*/reports/groute.rpt

# The top is judged by its own outline, utilization and checks, since the partitions' floorplan targets don't
# apply to it.
$(addprefix place-,$(TOP_LEVELS)): place-%: build/%/reports/timing_place.rpt build/%/reports/checks_place.rpt \
		build/%/images/floorplan.png build/%/images/place.png
	@cat build/$*/reports/outline.rpt build/$*/reports/utilization.rpt build/$*/reports/checks_place.rpt
	@head -3 build/$*/reports/timing_place.rpt

# OpenROAD's router, which the picture session runs to fill its heat map, took 32 minutes on the top and found
# 1,599 overflows where the router found 240, so the top's congestion is read from the router's report alone.
$(addprefix groute-,$(TOP_LEVELS)): groute-%: place-% build/%/groute.odb
	@sed -n '/Final congestion report/,/^Total/p' build/$*/reports/groute.rpt

# The grade's top is also held to its spare islands.
place-rot_top_$(GRADE): build/rot_top_$(GRADE)/reports/spare_check_place.rpt

abstracts: $(PARTITION_VIEWS)

layout: $(foreach level,$(FLOW_LEVELS) rot_top,groute-$(level))

# The speed grade's layout through global route, with the partitions' clock trees.
layout-$(GRADE): $(foreach level,$(GRADE_FLOW_LEVELS) rot_top_$(GRADE),groute-$(level)) \
	$(foreach level,$(GRADE_FLOW_LEVELS),cts-$(level))

# The lane's flow through placement, held to its constraints, macros and supplies and to the floorplan targets,
# and the grade's lane with its spare islands, whose check must also fail on the faulty copies.
layout-ci: build/rot_lane/reports/checks_place.rpt build/rot_lane/reports/floorplan_check.rpt \
		build/rot_lane_$(GRADE)/reports/floorplan_check.rpt
	@cat $^
	$(MAKE) check-spares-fault-rot_lane_$(GRADE)

.PHONY: abstracts layout layout-$(GRADE) layout-ci $(addprefix place-,$(TOP_LEVELS)) $(addprefix groute-,$(TOP_LEVELS))

# Setup by path group on a stage after the tree (STAGE, cts by default), for the record of a layout.
timing-groups-%:
	$(flow_env) FLOW_STAGE=$(or $(STAGE),cts) $(PNR) -log build/$*/timing_groups_$(or $(STAGE),cts).log flow/timing_groups.tcl \
		> /dev/null
	@cat build/$*/reports/timing_groups_$(or $(STAGE),cts).rpt
