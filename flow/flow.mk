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

layout: $(foreach level,$(FLOW_LEVELS),groute-$(level))

# The lane's flow through placement, held to its constraints, macros and supplies and to the floorplan targets.
layout-ci: build/rot_lane/reports/checks_place.rpt build/rot_lane/reports/floorplan_check.rpt
	@cat $^

.PHONY: layout layout-ci
