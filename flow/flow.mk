# LAYOUT
FLOW_LEVELS := rot_lane rot_buffer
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
		$(wildcard constraints/*.sdc constraints/*/ports.sdc macros/*/*.lef macros/*/*.lib)
	$(call flow_stage,floorplan)

build/%/pdn.odb: build/%/floorplan.odb flow/pdn.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,pdn)

build/%/scan.odb: build/%/pdn.odb flow/scan.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,scan)

build/%/place.odb: build/%/scan.odb flow/place.tcl flow/scan_chains.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,place)

build/%/groute.odb: build/%/place.odb flow/groute.tcl flow/common.tcl flow/%.tcl
	$(call flow_stage,groute)

# ABSTRACTS
# Each partition's abstract and its timing view at each corner, written from the placed partition, every view in
# a session of its own.
VIEW_CORNERS := ss tt ff
VIEW_STAGE := place
PARTITION_VIEWS := $(foreach level,$(FLOW_LEVELS),build/$(level)/views/$(level).lef \
	$(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).lib))
view_stage = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_STAGE=$(VIEW_STAGE) FLOW_VIEW=$(2) \
	$(call PNR_STAGE,build/$(1)/views_$(2)) flow/views.tcl

define view_rules
build/$(1)/views/$(1).lef: build/$(1)/$(VIEW_STAGE).odb flow/views.tcl flow/common.tcl flow/$(1).tcl
	$$(call view_stage,$(1),lef)

build/$(1)/views/$(1)_%.lib: build/$(1)/$(VIEW_STAGE).odb flow/views.tcl flow/common.tcl flow/$(1).tcl \
		constraints/$(1)/views.sdc constraints/$(1)/ports.sdc constraints/partition_clock.sdc
	$$(call view_stage,$(1),$$*)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call view_rules,$(level))))

# TOP STAGES
# The top places the partitions by their abstracts, so its floorplan waits for their views. Its floorplan, grid
# and placement have scripts of their own in flow/rot_top/, and the scan and global route stages are shared.
top_stage = FLOW_LEVEL=rot_top FLOW_BUILD=build/rot_top $(call PNR_STAGE,build/rot_top/$(1)) flow/rot_top/$(1).tcl

build/rot_top/floorplan.odb: build/rot_top/synth.v flow/rot_top/floorplan.tcl flow/common.tcl flow/rot_top.tcl \
		$(wildcard constraints/rot_top/*.sdc) \
		$(foreach level,$(FLOW_LEVELS),build/$(level)/views/$(level).lef build/$(level)/views/$(level)_ss.lib)
	$(call top_stage,floorplan)

build/rot_top/pdn.odb: build/rot_top/floorplan.odb flow/rot_top/pdn.tcl flow/common.tcl flow/rot_top.tcl
	$(call top_stage,pdn)

build/rot_top/place.odb: build/rot_top/scan.odb flow/rot_top/place.tcl flow/rot_top/scan_chains.tcl flow/common.tcl \
		flow/rot_top.tcl
	$(call top_stage,place)

# REPORTS
build/%/reports/timing_place.rpt: build/%/place.odb flow/timing.tcl
	$(flow_env) FLOW_STAGE=place $(PNR) -log build/$*/timing_place.log flow/timing.tcl

build/%/reports/checks_place.rpt: build/%/place.odb flow/checks.tcl
	$(flow_env) FLOW_STAGE=place $(PNR) -log build/$*/checks_place.log flow/checks.tcl
	grep '^check ' build/$*/checks_place.log > $@

build/%/reports/floorplan_check.rpt: build/%/place.odb scripts/check_floorplan.tcl flow/common.tcl flow/%.tcl \
		signoff/%.limits.toml
	$(flow_env) FLOW_DEF=build/$*/place.def $(VIEWER) -log build/$*/floorplan_check.log scripts/check_floorplan.tcl
	grep '^check ' build/$*/floorplan_check.log > $@

# PICTURES
# The router draws no pictures, so OpenROAD draws them from the DEF that each stage writes beside its database.
build/%/images/floorplan.png: build/%/floorplan.odb flow/image.tcl
	$(flow_viewer) -log build/$*/image_floorplan.log flow/image.tcl

build/%/images/place.png: build/%/place.odb flow/image.tcl
	$(flow_viewer) -log build/$*/image_place.log flow/image.tcl

build/%/images/groute_congestion.png: build/%/groute.odb flow/image.tcl
	FLOW_CONGESTION=1 $(flow_viewer) -log build/$*/image_congestion.log flow/image.tcl

build/%/images/floorplan.png: FLOW_PICTURE = floorplan
build/%/images/place.png: FLOW_PICTURE = place
build/%/images/groute_congestion.png: FLOW_PICTURE = groute

.PRECIOUS: build/%/floorplan.odb build/%/pdn.odb build/%/scan.odb build/%/place.odb build/%/groute.odb \
	build/%/reports/timing_place.rpt build/%/reports/checks_place.rpt build/%/reports/floorplan_check.rpt \
	build/%/images/floorplan.png build/%/images/place.png build/%/images/groute_congestion.png

# TARGETS
floorplan-%: build/%/floorplan.odb build/%/images/floorplan.png ;

place-%: build/%/reports/timing_place.rpt build/%/reports/floorplan_check.rpt build/%/images/place.png
	@cat build/$*/reports/floorplan_check.rpt
	@head -3 build/$*/reports/timing_place.rpt

groute-%: place-% build/%/groute.odb build/%/images/groute_congestion.png
	@sed -n '/Final congestion report/,/^Total/p' build/$*/reports/groute.rpt

# The top is judged by its own outline, utilization and checks, since the partitions' floorplan targets don't
# apply to it.
place-rot_top: build/rot_top/reports/timing_place.rpt build/rot_top/reports/checks_place.rpt \
		build/rot_top/images/floorplan.png build/rot_top/images/place.png
	@cat build/rot_top/reports/outline.rpt build/rot_top/reports/utilization.rpt build/rot_top/reports/checks_place.rpt
	@head -3 build/rot_top/reports/timing_place.rpt

# OpenROAD's router, which the picture session runs to fill its heat map, took 32 minutes on the top and found
# 1,599 overflows where the router found 240, so the top's congestion is read from the router's report alone.
groute-rot_top: place-rot_top build/rot_top/groute.odb
	@sed -n '/Final congestion report/,/^Total/p' build/rot_top/reports/groute.rpt

abstracts: $(PARTITION_VIEWS)

layout: $(foreach level,$(FLOW_LEVELS) rot_top,groute-$(level))

# The lane's flow through placement, held to its constraints, macros and supplies and to the floorplan targets.
layout-ci: build/rot_lane/reports/checks_place.rpt build/rot_lane/reports/floorplan_check.rpt
	@cat $^

.PHONY: abstracts layout layout-ci place-rot_top groute-rot_top
