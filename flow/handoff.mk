# HAND-OFF
# The views that chip integration receives, copied from the routed levels, their whole sign-off runs and flat
# timing, with a manifest of every file. Each grade is handed off by the same rules into a folder of its own with
# its own manifest: release 1.1 into build/handoff and the 1 GHz grade into build/handoff_$(GRADE). A view that
# rests on a sign-off run is handed off only when that run ended PASS or OPEN and, where the run read the file,
# only if it is still the file that was read.
HANDOFF_GRADES := release $(GRADE)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIB_CORNERS := ss tt ff
HANDOFF_COMPARE := lane_buffer_ports.tsv lane_buffer_summary.tsv

# Release 1.1 hands off the engine status ECO of the released top, signed off by its own run. The ECO keeps the
# released top's limits, constraints and partitions, and starts from its layout.
HANDOFF_DIR_release := build/handoff
HANDOFF_TAG_release :=
HANDOFF_PARTITIONS_release := rot_lane rot_buffer
HANDOFF_TOP_release := rot_top_$(ECO)
HANDOFF_TOP_BUILD_release := $(ECO_BUILD)
HANDOFF_TOP_LEVEL_release := rot_top
HANDOFF_LAYOUT_BUILDS_release := build/rot_lane build/rot_buffer build/rot_top $(ECO_BUILD)
HANDOFF_FLAT_DIR_release := build/flat_$(ECO)
HANDOFF_FLAT_OPTIONS_release :=

# The grade hands off its own top, with its partitions and constraints as flat-timing-$(GRADE) times them.
HANDOFF_DIR_$(GRADE) := build/handoff_$(GRADE)
HANDOFF_TAG_$(GRADE) := -$(GRADE)
HANDOFF_PARTITIONS_$(GRADE) := $(GRADE_FLOW_LEVELS)
HANDOFF_TOP_$(GRADE) := rot_top_$(GRADE)
HANDOFF_TOP_BUILD_$(GRADE) := build/rot_top_$(GRADE)
HANDOFF_TOP_LEVEL_$(GRADE) := rot_top_$(GRADE)
HANDOFF_LAYOUT_BUILDS_$(GRADE) := $(addprefix build/,$(GRADE_FLOW_LEVELS)) build/rot_top_$(GRADE)
HANDOFF_FLAT_DIR_$(GRADE) := build/flat_$(GRADE)
HANDOFF_FLAT_OPTIONS_$(GRADE) := FLAT_LANE_BUILD=rot_lane_$(GRADE) FLAT_BUFFER_BUILD=rot_buffer_$(GRADE) \
	FLAT_CONSTRAINTS=rot_top_$(GRADE)

# Each folder names its files by level. The manifest finds a level's SRAMs by its module, so the grade's levels
# are passed to it with their modules' names.
define handoff_grade_variables
HANDOFF_RECORDS_$(1) := $$(HANDOFF_DIR_$(1))_records
HANDOFF_COMPARE_FLAT_$(1) := $$(HANDOFF_DIR_$(1))_compare_flat
HANDOFF_LEVELS_$(1) := $$(HANDOFF_PARTITIONS_$(1)) $$(HANDOFF_TOP_$(1))
HANDOFF_TOP_REPORT_$(1) := build/signoff_$$(HANDOFF_TOP_$(1))/report.json
HANDOFF_FLAT_REPORT_$(1) := $$(HANDOFF_FLAT_DIR_$(1))/flat_timing.rpt
HANDOFF_COMPARE_FILES_$(1) := $$(addprefix $$(HANDOFF_DIR_$(1))/compare/,$$(HANDOFF_COMPARE))
HANDOFF_COMPARE_SOURCE_$(1) := $$(HANDOFF_FLAT_DIR_$(1))+$$(HANDOFF_COMPARE_FLAT_$(1))+$$(dir $$(HANDOFF_TOP_REPORT_$(1)))timing
HANDOFF_MODULES_$(1) := $$(strip $$(foreach level,$$(HANDOFF_LEVELS_$(1)), \
	$$(if $$(filter-out $$(level),$$(call design_of,$$(level))),$$(level)=$$(call design_of,$$(level)))))
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade_variables,$(grade))))

handoff_constraints = $(sort $(wildcard constraints/$(1)/*.sdc constraints/$(call design_of,$(1))/*.sdc))
handoff_record = $(call handoff_manifest,$(1)) record --target $(2) --source $(3) --corner '$(4)' \
	$(if $(5),--report $(5)) $@
handoff_manifest = python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR_$(1)) --records $(HANDOFF_RECORDS_$(1))
handoff_module_options = $(if $(HANDOFF_MODULES_$(1)), $(patsubst %,--module %,$(HANDOFF_MODULES_$(1))))
handoff_flat_options = $(if $(HANDOFF_FLAT_OPTIONS_$(1)), $(HANDOFF_FLAT_OPTIONS_$(1)))
handoff_flat_arguments = FLAT_DIR=$(HANDOFF_FLAT_DIR_$(1)) \
	FLAT_TOP_BUILD=$(HANDOFF_TOP_BUILD_$(1))$(call handoff_flat_options,$(1))
handoff_corner = $(subst ff,FF,$(subst tt,TT,$(subst ss,SS,$(1))))
handoff_copy = @mkdir -p $(@D) && cp $(3) $@ && $(call handoff_record,$(1),$(2),$(3),$(4),$(5))

# SIGN-OFF RUNS
# Each level's whole run, the partitions first, as in make signoff. The top's run also reads its bump table,
# which is written from its final DEF, so the DEF stands for it here.
define handoff_partition_run
build/signoff_$(1)/report.json: build/$(1)/final.def build/$(1)/final.gds signoff/$(1).toml \
		signoff/$(1).limits.toml $(call handoff_constraints,$(1)) $(wildcard constraints/*.sdc)
	$$(MAKE) signoff-$(1)
endef

define handoff_top_run
$(HANDOFF_TOP_REPORT_$(1)): $(HANDOFF_TOP_BUILD_$(1))/final.def $(HANDOFF_TOP_BUILD_$(1))/final.gds \
		signoff/$(HANDOFF_TOP_$(1)).toml signoff/$(HANDOFF_TOP_LEVEL_$(1)).limits.toml \
		$(call handoff_constraints,$(HANDOFF_TOP_LEVEL_$(1))) $(call top_partition_lefs,$(HANDOFF_TOP_LEVEL_$(1))) \
		$(call top_partition_views,$(HANDOFF_TOP_LEVEL_$(1))) \
		$(foreach level,$(HANDOFF_PARTITIONS_$(1)),build/signoff_$(level)/report.json)
	$$(MAKE) signoff-$(HANDOFF_TOP_$(1))
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_PARTITIONS_$(grade)), \
	$(eval $(call handoff_partition_run,$(level)))))
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_top_run,$(grade))))

# RUN ORDER
# A whole run takes up to 36 GB and many threads, so under make -j it must run alone. The runs wait for every
# layout and view that the hand-off builds, and each run for the one before it, the release's runs first, so
# that no layout can start while a run is going. Flat timing waits for the last run. These waits are
# order-only, since they share out the machine and carry no content. A level added to a grade joins by its
# build folder in the grade's HANDOFF_LAYOUT_BUILDS and its run through the grade's partitions or top.
define handoff_order_variables
HANDOFF_RUNS_$(1) := $$(HANDOFF_PARTITIONS_$(1)) $$(HANDOFF_TOP_$(1))
HANDOFF_LAYOUTS_$(1) := $$(foreach build,$$(HANDOFF_LAYOUT_BUILDS_$(1)),$$(build)/final.def $$(build)/final.gds) \
	$$(foreach level,$$(HANDOFF_PARTITIONS_$(1)),$$(call FINAL_VIEWS,$$(level))) \
	$$(call top_partition_lefs,$$(HANDOFF_TOP_LEVEL_$(1)))
HANDOFF_GOALS_$(1) := handoff-$(1) handoff-flat$$(HANDOFF_TAG_$(1)) handoff-compare$$(HANDOFF_TAG_$(1)) \
	$$(addprefix handoff-,$$(HANDOFF_LEVELS_$(1))) $$(HANDOFF_DIR_$(1))/% $$(HANDOFF_RECORDS_$(1))/%
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_order_variables,$(grade))))

# A hand-off of one grade alone orders that grade's runs and layouts alone, so that it never rebuilds the other.
HANDOFF_GOAL_GRADES := $(strip $(foreach grade,$(HANDOFF_GRADES), \
	$(if $(filter-out $(HANDOFF_GOALS_$(grade)),$(MAKECMDGOALS)),,$(grade))))
HANDOFF_ORDER := $(or $(HANDOFF_GOAL_GRADES),$(HANDOFF_GRADES))
HANDOFF_REPORTS := $(foreach grade,$(HANDOFF_ORDER),$(foreach run,$(HANDOFF_RUNS_$(grade)), \
	build/signoff_$(run)/report.json))
HANDOFF_LAYOUTS := $(foreach grade,$(HANDOFF_ORDER),$(HANDOFF_LAYOUTS_$(grade)))

handoff_before := $(HANDOFF_LAYOUTS)
$(foreach report,$(HANDOFF_REPORTS),$(eval $(report): | $(handoff_before))$(eval handoff_before := $(report)))

# NETLIST, PARASITICS AND CONSTRAINTS
# The netlist and the parasitics are the sign-off run's own export and extraction, so their names agree. The
# export leaves out fill and tap cells, which have no function. The kit has one set of RC rules for every corner,
# so the run's SS, TT and FF extractions are one file, handed off once; a run whose corners differ stops here.
# Each mode's SDC is the one that the run timed at each corner, with every port budget resolved to the
# register nearest the mean clock arrival at that corner.
define handoff_level_rules
$(HANDOFF_DIR_$(1))/$(2)/$(2).v: build/signoff_$(2)/report.json
	$$(call handoff_copy,$(1),handoff-$(2),build/signoff_$(2)/layout/final.v,-,$$<)

$(HANDOFF_DIR_$(1))/$(2)/$(2).spef: build/signoff_$(2)/report.json
	@for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
		cmp -s build/signoff_$(2)/parasitics/SS.spef build/signoff_$(2)/parasitics/$$$$corner.spef || \
			{ echo "handoff: the $$$$corner extraction of $(2) differs from SS, so each corner needs its own file"; \
			exit 1; }; \
	done
	$$(call handoff_copy,$(1),handoff-$(2),build/signoff_$(2)/parasitics/SS.spef,SS TT FF (one extraction),$$<)

HANDOFF_FILES_$(2) := $(2).v $(2).spef
endef

define handoff_sdc_rule
$(HANDOFF_DIR_$(1))/$(2)/$(2)_$(3)_$(4).sdc: build/signoff_$(2)/report.json
	$$(call handoff_copy,$(1),handoff-$(2),build/signoff_$(2)/timing/$(3)/$(4)/effective.sdc,$(4),$$<)

HANDOFF_FILES_$(2) += $(2)_$(3)_$(4).sdc
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS_$(grade)), \
	$(eval $(call handoff_level_rules,$(grade),$(level)))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS_$(grade)),$(foreach mode,$(HANDOFF_MODES), \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(grade),$(level),$(mode),$(corner)))))))

# PARTITION ABSTRACTS
# The routed abstract and its timing view at each corner, checked against the files that the top's sign-off run
# read, and the port budgets that the partition was signed off against, as a table. The views in the build
# folder are named by module.
define handoff_partition_rules
$(HANDOFF_DIR_$(1))/$(2)/$(2).lef: build/$(2)/final_views/$(call design_of,$(2)).lef $(HANDOFF_TOP_REPORT_$(1))
	$$(call handoff_copy,$(1),handoff-$(2),$$<,-,$(HANDOFF_TOP_REPORT_$(1)))

$(HANDOFF_DIR_$(1))/$(2)/$(2)_%.lib: build/$(2)/final_views/$(call design_of,$(2))_%.lib $(HANDOFF_TOP_REPORT_$(1))
	$$(call handoff_copy,$(1),handoff-$(2),$$<,$$(call handoff_corner,$$*),$(HANDOFF_TOP_REPORT_$(1)))

$(HANDOFF_DIR_$(1))/$(2)/$(2)_budgets.tsv: signoff/$(2).toml signoff/$(2).limits.toml scripts/handoff_budgets.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_budgets.py --level $(2) --out $$@ $$<
	@$$(call handoff_record,$(1),handoff-$(2),$$<,-)

HANDOFF_FILES_$(2) += $(2).lef $(foreach corner,$(HANDOFF_LIB_CORNERS),$(2)_$(corner).lib) $(2)_budgets.tsv
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_PARTITIONS_$(grade)), \
	$(eval $(call handoff_partition_rules,$(grade),$(level)))))

# SPARE LISTS
# The grade's levels carry spare islands. Each level's list is written from its routed DEF by the spare check.
define handoff_spare_rule
$(HANDOFF_DIR_$(1))/$(2)/$(2)_spares.tsv: build/$(2)/reports/spare_check_final.rpt build/signoff_$(2)/report.json
	$$(call handoff_copy,$(1),handoff-$(2),build/$(2)/reports/spares_final.tsv,-,build/signoff_$(2)/report.json)
HANDOFF_FILES_$(2) += $(2)_spares.tsv
endef
$(foreach level,$(HANDOFF_LEVELS_$(GRADE)),$(eval $(call handoff_spare_rule,$(GRADE),$(level))))

# ASSEMBLED TOP
# Both partitions' GDS merged into the top's, as the top's sign-off run checked it in DRC and LVS.
define handoff_top_rules
$(HANDOFF_DIR_$(1))/$(HANDOFF_TOP_$(1))/$(HANDOFF_TOP_$(1)).gds: $(HANDOFF_TOP_BUILD_$(1))/final.gds \
		$(HANDOFF_TOP_REPORT_$(1))
	$$(call handoff_copy,$(1),handoff-$(HANDOFF_TOP_$(1)),$$<,-,$(HANDOFF_TOP_REPORT_$(1)))

HANDOFF_FILES_$(HANDOFF_TOP_$(1)) += $(HANDOFF_TOP_$(1)).gds
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_top_rules,$(grade))))

# FLAT TIMING
# Flat timing reads the partitions' sign-off extractions, so it follows their runs, and it waits for the last
# run, as in make signoff. It fails on a negative slack or a missing level, and its report is then removed so
# that the next make runs it again.
define handoff_flat_timing
$(HANDOFF_FLAT_REPORT_$(1)): $(HANDOFF_TOP_BUILD_$(1))/final.v $(HANDOFF_TOP_BUILD_$(1))/final.spef \
		$(HANDOFF_TOP_BUILD_$(1))/final.def flow/flat_timing.tcl $(call handoff_constraints,$(HANDOFF_TOP_LEVEL_$(1))) \
		$(foreach level,$(HANDOFF_PARTITIONS_$(1)),build/$(level)/final.v build/$(level)/final.def \
			build/signoff_$(level)/report.json) \
		| $(lastword $(HANDOFF_REPORTS))
	$$(MAKE) flat-timing $(call handoff_flat_arguments,$(1)) || { rm -f $$@; exit 1; }

$(HANDOFF_DIR_$(1))/flat/flat_timing.rpt: $(HANDOFF_FLAT_REPORT_$(1))
	$$(call handoff_copy,$(1),handoff-flat$(HANDOFF_TAG_$(1)),$$<,$(FLAT_CORNERS))

HANDOFF_FLAT_$(1) := flat_timing.rpt
endef

define handoff_flat_rule
HANDOFF_FLAT_$(1) += $(addprefix $(2)_$(3),.rpt _ports.rpt _paths.rpt .log)

$(addprefix $(HANDOFF_DIR_$(1))/flat/$(2)_$(3),.rpt _ports.rpt _paths.rpt .log): $(HANDOFF_DIR_$(1))/flat/%: \
		$(HANDOFF_FLAT_REPORT_$(1))
	$$(call handoff_copy,$(1),handoff-flat$(HANDOFF_TAG_$(1)),$(HANDOFF_FLAT_DIR_$(1))/$$*,$(3))
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_flat_timing,$(grade))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	$(eval $(call handoff_flat_rule,$(grade),$(mode),$(corner))))))

# LIBERTY AGAINST FLAT TIMING
# Slack at every lane-buffer port of each lane placement, worst over the bus, from the top's sign-off run with
# the partitions' timing views against flat timing, in each mode and corner that flat timing covers. Flat timing
# runs a second time with the sign-off extraction of the top's own nets, which the sign-off run reads, so that
# the difference is the partitions' alone. The first comparison is against the flat reports handed off, whose
# top nets carry the router's extraction.
define handoff_compare_rules
$(HANDOFF_RECORDS_$(1))/compare_flat.done: $(HANDOFF_FLAT_REPORT_$(1)) $(HANDOFF_TOP_REPORT_$(1))
	@mkdir -p $$(@D)
	$$(MAKE) flat-timing FLAT_DIR=$(HANDOFF_COMPARE_FLAT_$(1)) FLAT_TOP_BUILD=$(HANDOFF_TOP_BUILD_$(1)) \
		FLAT_TOP_SPEF=$(dir $(HANDOFF_TOP_REPORT_$(1)))parasitics/SS.spef$(call handoff_flat_options,$(1))
	touch $$@

$(HANDOFF_COMPARE_FILES_$(1)) &: $(HANDOFF_FLAT_REPORT_$(1)) \
		$(HANDOFF_RECORDS_$(1))/compare_flat.done $(HANDOFF_TOP_REPORT_$(1)) scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_DIR_$(1))/compare
	python3 scripts/handoff_compare.py --flat router=$(HANDOFF_FLAT_DIR_$(1)) --flat signoff=$(HANDOFF_COMPARE_FLAT_$(1)) \
		--signoff-dir $(dir $(HANDOFF_TOP_REPORT_$(1))) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--out $(firstword $(HANDOFF_COMPARE_FILES_$(1))) --summary $(lastword $(HANDOFF_COMPARE_FILES_$(1)))
	@for file in $(HANDOFF_COMPARE_FILES_$(1)); do \
		$(call handoff_manifest,$(1)) record \
			--target handoff-compare$(HANDOFF_TAG_$(1)) --source $(HANDOFF_COMPARE_SOURCE_$(1)) \
			--corner '$(FLAT_CORNERS)' $$$$file || exit 1; \
	done
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_compare_rules,$(grade))))

# MANIFEST
define handoff_manifest_rules
HANDOFF_VIEWS_$(1) := $(foreach level,$(HANDOFF_LEVELS_$(1)),$(addprefix $(level)/,$(HANDOFF_FILES_$(level)))) \
	$(addprefix flat/,$(HANDOFF_FLAT_$(1))) $(addprefix compare/,$(HANDOFF_COMPARE))

$(HANDOFF_DIR_$(1))/MANIFEST.tsv: $$(addprefix $(HANDOFF_DIR_$(1))/,$$(HANDOFF_VIEWS_$(1))) scripts/handoff_manifest.py
	$(call handoff_manifest,$(1)) write$(call handoff_module_options,$(1)) $$(HANDOFF_VIEWS_$(1))
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_manifest_rules,$(grade))))

# TARGETS
define handoff_targets
handoff-flat$(HANDOFF_TAG_$(1)): $(addprefix $(HANDOFF_DIR_$(1))/flat/,$(HANDOFF_FLAT_$(1)))

handoff-compare$(HANDOFF_TAG_$(1)): $(HANDOFF_COMPARE_FILES_$(1))
	@cut -f1-9 $(lastword $(HANDOFF_COMPARE_FILES_$(1))) | column -t

handoff-$(1): $(HANDOFF_DIR_$(1))/MANIFEST.tsv handoff-compare$(HANDOFF_TAG_$(1))

.PHONY: handoff-$(1) handoff-flat$(HANDOFF_TAG_$(1)) handoff-compare$(HANDOFF_TAG_$(1)) \
	$(addprefix handoff-,$(HANDOFF_LEVELS_$(1)))
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_targets,$(grade))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS_$(grade)),$(eval handoff-$(level): \
	$(addprefix $(HANDOFF_DIR_$(grade))/$(level)/,$(HANDOFF_FILES_$(level))))))

handoff: $(addprefix handoff-,$(HANDOFF_GRADES))

.PHONY: handoff
