# HAND-OFF
# The views that chip integration receives, copied into build/handoff from the routed levels, their whole sign-off
# runs and flat timing, with a manifest of every file. A view that rests on a sign-off run is handed off only when
# that run ended PASS or OPEN and, where the run read the file, only if it is still the file that was read.
HANDOFF_DIR := build/handoff
HANDOFF_RECORDS := build/handoff_records
HANDOFF_PARTITIONS := rot_lane rot_buffer
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIB_CORNERS := ss tt ff

# From release 1.1 the top handed off is the engine status ECO of the released top, signed off by its own run.
HANDOFF_TOP := rot_top_$(ECO)
HANDOFF_TOP_BUILD := $(ECO_BUILD)
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
TOP_REPORT := build/signoff_$(HANDOFF_TOP)/report.json
HANDOFF_FLAT_DIR := build/flat_$(ECO)
HANDOFF_FLAT_REPORT := $(HANDOFF_FLAT_DIR)/flat_timing.rpt

handoff_record = python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --records $(HANDOFF_RECORDS) record \
	--target $(1) --source $(2) --corner '$(3)' $(if $(4),--report $(4)) $@
handoff_copy = @mkdir -p $(@D) && cp $(2) $@ && $(call handoff_record,$(1),$(2),$(3),$(4))

# SIGN-OFF RUNS
# Each level's whole run, the partitions first, as in make signoff. The top's run also reads its bump table,
# which is written from its final DEF, so the DEF stands for it here.
build/signoff_rot_lane/report.json: build/rot_lane/final.def build/rot_lane/final.gds signoff/rot_lane.toml \
		signoff/rot_lane.limits.toml $(wildcard constraints/rot_lane/*.sdc constraints/*.sdc)
	$(MAKE) signoff-rot_lane

build/signoff_rot_buffer/report.json: build/rot_buffer/final.def build/rot_buffer/final.gds signoff/rot_buffer.toml \
		signoff/rot_buffer.limits.toml $(wildcard constraints/rot_buffer/*.sdc constraints/*.sdc)
	$(MAKE) signoff-rot_buffer

$(TOP_REPORT): $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds signoff/$(HANDOFF_TOP).toml \
		signoff/rot_top.limits.toml $(wildcard constraints/rot_top/*.sdc) $(TOP_PARTITION_LEFS) $(TOP_PARTITION_VIEWS) \
		$(foreach level,$(HANDOFF_PARTITIONS),build/signoff_$(level)/report.json)
	$(MAKE) signoff-$(HANDOFF_TOP)

# RUN ORDER
# A whole run takes up to 36 GB and many threads, so under make -j it must run alone. The runs wait, in the
# order of HANDOFF_RUNS, for every layout and view that the hand-off builds, and each run for the one before it,
# so that no layout can start while a run is going. These waits are order-only, since they share out the
# machine and carry no content. A level added to the hand-off joins by its run's name in HANDOFF_RUNS and its
# layout's last files in HANDOFF_LAYOUTS.
HANDOFF_RUNS := rot_lane rot_buffer $(HANDOFF_TOP)
HANDOFF_REPORTS := $(foreach run,$(HANDOFF_RUNS),build/signoff_$(run)/report.json)
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_PARTITIONS) rot_top,build/$(level)/final.def build/$(level)/final.gds) \
	$(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds \
	$(foreach level,$(HANDOFF_PARTITIONS),$(call FINAL_VIEWS,$(level))) $(TOP_PARTITION_LEFS)

handoff_before := $(HANDOFF_LAYOUTS)
$(foreach report,$(HANDOFF_REPORTS),$(eval $(report): | $(handoff_before))$(eval handoff_before := $(report)))

# NETLIST, PARASITICS AND CONSTRAINTS
# The netlist and the parasitics are the sign-off run's own export and extraction, so their names agree. The
# export leaves out fill and tap cells, which have no function. The kit has one set of RC rules for every corner,
# so the run's SS, TT and FF extractions are one file, handed off once; a run whose corners differ stops here.
# Each mode's SDC is the one that the run timed at each corner, with every port budget resolved to the
# register nearest the mean clock arrival at that corner.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).v: build/signoff_$(1)/report.json
	$$(call handoff_copy,handoff-$(1),build/signoff_$(1)/layout/final.v,-,$$<)

$(HANDOFF_DIR)/$(1)/$(1).spef: build/signoff_$(1)/report.json
	@for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
		cmp -s build/signoff_$(1)/parasitics/SS.spef build/signoff_$(1)/parasitics/$$$$corner.spef || \
			{ echo "handoff: the $$$$corner extraction of $(1) differs from SS, so each corner needs its own file"; \
			exit 1; }; \
	done
	$$(call handoff_copy,handoff-$(1),build/signoff_$(1)/parasitics/SS.spef,SS TT FF (one extraction),$$<)

HANDOFF_FILES_$(1) := $(1).v $(1).spef
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: build/signoff_$(1)/report.json
	$$(call handoff_copy,handoff-$(1),build/signoff_$(1)/timing/$(2)/$(3)/effective.sdc,$(3),$$<)

HANDOFF_FILES_$(1) += $(1)_$(2)_$(3).sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# PARTITION ABSTRACTS
# The routed abstract and its timing view at each corner, checked against the files that the top's sign-off run
# read, and the port budgets that the partition was signed off against, as a table.
define handoff_partition_rules
$(HANDOFF_DIR)/$(1)/$(1).lef: build/$(1)/final_views/$(1).lef $(TOP_REPORT)
	$$(call handoff_copy,handoff-$(1),$$<,-,$(TOP_REPORT))

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: build/$(1)/final_views/$(1)_%.lib $(TOP_REPORT)
	$$(call handoff_copy,handoff-$(1),$$<,$$(subst ff,FF,$$(subst tt,TT,$$(subst ss,SS,$$*))),$(TOP_REPORT))

$(HANDOFF_DIR)/$(1)/$(1)_budgets.tsv: signoff/$(1).toml signoff/$(1).limits.toml scripts/handoff_budgets.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_budgets.py --level $(1) --out $$@ $$<
	@$$(call handoff_record,handoff-$(1),$$<,-)

HANDOFF_FILES_$(1) += $(1).lef $(foreach corner,$(HANDOFF_LIB_CORNERS),$(1)_$(corner).lib) $(1)_budgets.tsv
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_rules,$(level))))

# ASSEMBLED TOP
# Both partitions' GDS merged into the top's, as the top's sign-off run checked it in DRC and LVS.
$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: $(HANDOFF_TOP_BUILD)/final.gds $(TOP_REPORT)
	$(call handoff_copy,handoff-$(HANDOFF_TOP),$<,-,$(TOP_REPORT))

HANDOFF_FILES_$(HANDOFF_TOP) += $(HANDOFF_TOP).gds

# FLAT TIMING
# Flat timing reads the partitions' sign-off extractions, so it follows their runs, and it waits for the last
# run, as in make signoff. It fails on a negative slack or a missing level, and its report is then removed so
# that the next make runs it again.
$(HANDOFF_FLAT_REPORT): $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_BUILD)/final.spef $(HANDOFF_TOP_BUILD)/final.def \
		flow/flat_timing.tcl $(wildcard constraints/rot_top/*.sdc) \
		$(foreach level,$(HANDOFF_PARTITIONS),build/$(level)/final.v build/$(level)/final.def \
			build/signoff_$(level)/report.json) \
		| $(lastword $(HANDOFF_REPORTS))
	$(MAKE) flat-timing FLAT_DIR=$(HANDOFF_FLAT_DIR) FLAT_TOP_BUILD=$(HANDOFF_TOP_BUILD) || { rm -f $@; exit 1; }

define handoff_flat_rule
HANDOFF_FLAT += $(addprefix $(1)_$(2),.rpt _ports.rpt _paths.rpt .log)

$(addprefix $(HANDOFF_DIR)/flat/$(1)_$(2),.rpt _ports.rpt _paths.rpt .log): $(HANDOFF_DIR)/flat/%: $(HANDOFF_FLAT_REPORT)
	$$(call handoff_copy,handoff-flat,$(HANDOFF_FLAT_DIR)/$$*,$(2))
endef

HANDOFF_FLAT := flat_timing.rpt
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call handoff_flat_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/flat/flat_timing.rpt: $(HANDOFF_FLAT_REPORT)
	$(call handoff_copy,handoff-flat,$<,$(FLAT_CORNERS))

# LIBERTY AGAINST FLAT TIMING
# Slack at every lane-buffer port of each lane placement, worst over the bus, from the top's sign-off run with
# the partitions' timing views against flat timing, in each mode and corner that flat timing covers. Flat timing
# runs a second time with the sign-off extraction of the top's own nets, which the sign-off run reads, so that
# the difference is the partitions' alone. The first comparison is against the flat reports handed off, whose
# top nets carry the router's extraction.
HANDOFF_COMPARE_FLAT := build/handoff_compare_flat
HANDOFF_COMPARE := lane_buffer_ports.tsv lane_buffer_summary.tsv
HANDOFF_COMPARE_FILES := $(addprefix $(HANDOFF_DIR)/compare/,$(HANDOFF_COMPARE))

$(HANDOFF_RECORDS)/compare_flat.done: $(HANDOFF_FLAT_REPORT) $(TOP_REPORT)
	@mkdir -p $(@D)
	$(MAKE) flat-timing FLAT_DIR=$(HANDOFF_COMPARE_FLAT) FLAT_TOP_BUILD=$(HANDOFF_TOP_BUILD) \
		FLAT_TOP_SPEF=$(dir $(TOP_REPORT))parasitics/SS.spef
	touch $@

$(HANDOFF_COMPARE_FILES) &: $(HANDOFF_FLAT_REPORT) $(HANDOFF_RECORDS)/compare_flat.done $(TOP_REPORT) \
		scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_DIR)/compare
	python3 scripts/handoff_compare.py --flat router=$(HANDOFF_FLAT_DIR) --flat signoff=$(HANDOFF_COMPARE_FLAT) \
		--signoff-dir $(dir $(TOP_REPORT)) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--out $(HANDOFF_DIR)/compare/lane_buffer_ports.tsv --summary $(HANDOFF_DIR)/compare/lane_buffer_summary.tsv
	@for file in $(HANDOFF_COMPARE_FILES); do \
		python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --records $(HANDOFF_RECORDS) record \
			--target handoff-compare --source $(HANDOFF_FLAT_DIR)+$(HANDOFF_COMPARE_FLAT)+$(dir $(TOP_REPORT))timing \
			--corner '$(FLAT_CORNERS)' $$file || exit 1; \
	done

# MANIFEST
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(HANDOFF_FILES_$(level)))) \
	$(addprefix flat/,$(HANDOFF_FLAT)) $(addprefix compare/,$(HANDOFF_COMPARE))

$(HANDOFF_DIR)/MANIFEST.tsv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --records $(HANDOFF_RECORDS) write $(HANDOFF_VIEWS)

# TARGETS
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): \
	$(addprefix $(HANDOFF_DIR)/$(level)/,$(HANDOFF_FILES_$(level)))))

handoff-flat: $(addprefix $(HANDOFF_DIR)/flat/,$(HANDOFF_FLAT))

handoff-compare: $(HANDOFF_COMPARE_FILES)
	@cut -f1-9 $(lastword $(HANDOFF_COMPARE_FILES)) | column -t

handoff: $(HANDOFF_DIR)/MANIFEST.tsv handoff-compare

.PHONY: handoff handoff-flat handoff-compare $(addprefix handoff-,$(HANDOFF_LEVELS))
