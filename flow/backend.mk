# BACK END
# The clock tree with timing repair, routing with fill, and the GDS of each partition, every stage from the
# database of the one before.
BACKEND_LEVELS := $(FLOW_LEVELS) $(GRADE_FLOW_LEVELS)
-include tools/backend.mk

backend_stage = FLOW_TREE_OPTIONS="$(BACKEND_TREE_OPTIONS)" $(call flow_stage,$(1))

build/%/cts.odb: build/%/place.odb flow/cts.tcl flow/backend.tcl flow/timing_summary.tcl flow/common.tcl flow/%.tcl flow/%_backend.tcl \
		constraints/%/flow.sdc constraints/%/ports.sdc constraints/partition_clock.sdc \
		constraints/partition_environment.sdc
	$(call backend_stage,cts)

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: build/%/cts.odb flow/route.tcl \
		flow/backend.tcl flow/timing_summary.tcl flow/common.tcl flow/%.tcl flow/%_backend.tcl
	$(call backend_stage,route)

# GDS
# KLayout streams the routed DEF and merges the kit's cell layouts. The SRAMs have no layout and stay empty.
FINISH_LEFS := $(ASAP7_TECH_LEF) $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(CURDIR)/macros/sram_1r1w_128x64/sram_1r1w_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
FINISH_GDS := $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
FINISH_EMPTY := sram_1r1w_128x64|fakeram_256x64

build/%/final.gds: build/%/final.def flow/finish.py
	klayout -zz -r flow/finish.py -rd def_file=$< -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(FINISH_LEFS)" -rd gds_files="$(FINISH_GDS)" -rd allow_empty='$(FINISH_EMPTY)' \
		-rd out_file=$@ 2>&1 | tee build/$*/finish.log; \
	test $${PIPESTATUS[0]} -eq 0

# A grade's back-end stages also follow the released level's settings.
$(foreach level,$(GRADE_FLOW_LEVELS),$(eval build/$(level)/cts.odb build/$(level)/final.odb: \
	flow/$(call design_of,$(level)).tcl flow/$(call design_of,$(level))_backend.tcl))

.PRECIOUS: build/%/cts.odb build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef build/%/final.gds \
	$(foreach level,$(BACKEND_LEVELS),$(call FINAL_VIEWS,$(level)))

# TIMING VIEWS
# Each partition's timing view at each corner, from the routed database and its extracted wires, every view in a
# session of its own.
FINAL_VIEW_CORNERS := ss tt ff
FINAL_VIEWS = $(foreach corner,$(FINAL_VIEW_CORNERS),build/$(1)/final_views/$(call design_of,$(1))_$(corner).lib)

define final_view_rules
build/$(1)/final_views/$(call design_of,$(1))_%.lib: build/$(1)/final.odb build/$(1)/final.spef flow/final_views.tcl flow/backend.tcl \
		flow/timing_summary.tcl flow/common.tcl flow/$(1).tcl constraints/$(1)/views.sdc constraints/$(1)/ports.sdc \
		constraints/partition_clock.sdc
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_VIEW=$$* $$(call PNR_STAGE,build/$(1)/final_views_$$*) \
		flow/final_views.tcl
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call final_view_rules,$(level))))

# PICTURES
$(foreach level,$(BACKEND_LEVELS),build/$(level)/images/final.png): build/%/images/final.png: build/%/final.def flow/image.tcl
	$(flow_viewer) -log build/$*/image_final.log flow/image.tcl

$(foreach level,$(BACKEND_LEVELS),build/$(level)/images/final.png): FLOW_PICTURE = final

# TARGETS
# The sign-off command runs whole on one level at a time. Its timing and electrical checks alone take a few
# minutes and judge a new layout first.
$(addprefix cts-,$(BACKEND_LEVELS)): cts-%: build/%/cts.odb
	@cat build/$*/reports/timing_cts.rpt

$(addprefix route-,$(BACKEND_LEVELS)): route-%: build/%/final.def
	@cat build/$*/reports/timing_final.rpt

$(addprefix gds-,$(BACKEND_LEVELS)): gds-%: build/%/final.gds build/%/images/final.png ;

final-views: $(foreach level,$(FLOW_LEVELS),$(call FINAL_VIEWS,$(level)))

final-views-$(GRADE): $(foreach level,$(GRADE_FLOW_LEVELS),$(call FINAL_VIEWS,$(level)))

$(addprefix signoff-,$(BACKEND_LEVELS)): signoff-%: build/%/final.def build/%/final.gds
	signoff run signoff/$*.toml --out build/signoff_$*

$(addprefix slack-,$(BACKEND_LEVELS)): slack-%: build/%/final.def build/%/final.gds
	signoff run signoff/$*.toml --only slack,electrical --out build/signoff_slack_$*

.PHONY: final-views final-views-$(GRADE) $(foreach target,cts route gds signoff slack,$(addprefix $(target)-,$(BACKEND_LEVELS)))
