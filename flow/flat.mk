# FLAT TIMING
# Both levels' routed netlists and parasitics, the lanes and the buffer by instance path, linked flat under the
# top and timed with propagated clocks, one mode and corner a session. Until the top is routed, its placed
# database stands in with estimated parasitics for its own nets.
-include tools/flat.mk

FLAT_DIR ?= build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_REPORT := $(FLAT_DIR)/flat_timing.rpt

# The top counts as routed when its final netlist, SPEF and DEF exist and none is older than its placement.
# Before that it is timed from its clock tree stage, which is placed and holds the tree that propagated clocks
# need, and a top with no current tree stage fails. FLAT_TOP_STAGE=placed times the placed top even when it is
# routed, and FLAT_TOP_SPEF names another SPEF for the routed top, which is then timed as routed. The routed top's files are copied first, so
# that every session reads the same layout while the top is being rebuilt.
FLAT_TOP_STAGE ?=
FLAT_TOP_BUILD ?= build/rot_top
FLAT_TOP_SPEF ?= $(FLAT_TOP_BUILD)/final.spef

# A speed grade's partitions and top constraints.
FLAT_LANE_BUILD ?= rot_lane
FLAT_BUFFER_BUILD ?= rot_buffer
FLAT_CONSTRAINTS ?= rot_top
flat_env = FLAT_OUT=$(FLAT_DIR) FLAT_LANE_BUILD=$(FLAT_LANE_BUILD) FLAT_BUFFER_BUILD=$(FLAT_BUFFER_BUILD) \
	FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log $(FLAT_DIR)/top_*
	@set -o pipefail; \
	stage="$(FLAT_TOP_STAGE)"; \
	if [ -z "$$stage" ] && [ "$(origin FLAT_TOP_SPEF)" != file ]; then stage=routed; fi; \
	if [ -z "$$stage" ]; then \
		stage=routed; \
		for file in $(FLAT_TOP_BUILD)/final.v $(FLAT_TOP_SPEF) $(FLAT_TOP_BUILD)/final.def; do \
			if [ ! -f $$file ] || [ $(FLAT_TOP_BUILD)/place.odb -nt $$file ]; then stage=placed; fi; \
		done; \
	fi; \
	if [ "$$stage" = routed ]; then \
		for file in $(FLAT_TOP_BUILD)/final.v $(FLAT_TOP_SPEF) $(FLAT_TOP_BUILD)/final.def; do \
			if [ ! -f $$file ]; then echo "flat: missing $$file"; echo "flat timing: FAIL"; exit 1; fi; \
		done; \
		cp $(FLAT_TOP_BUILD)/final.v $(FLAT_DIR)/top_routed.v && cp $(FLAT_TOP_SPEF) $(FLAT_DIR)/top_routed.spef && \
			cp $(FLAT_TOP_BUILD)/final.def $(FLAT_DIR)/top_routed.def || exit 1; \
		netlist=$(FLAT_DIR)/top_routed.v; spef=$(FLAT_DIR)/top_routed.spef; def=$(FLAT_DIR)/top_routed.def; \
	else \
		database=$(FLAT_TOP_BUILD)/cts.odb; \
		if [ ! -f $$database ] || [ $(FLAT_TOP_BUILD)/place.odb -nt $$database ]; then \
			echo "flat: the top has no current clock tree stage ($$database), so it can't be timed with propagated clocks"; \
			echo "flat timing: FAIL"; exit 1; \
		fi; \
		stage=cts; \
		echo "flat: the top is not routed; timing its placed database with the clock tree, with estimated parasitics for its own nets"; \
		$(flat_env) FLAT_ESTIMATE=$$database $(FLAT_TIMER) flow/flat_timing.tcl \
			> $(FLAT_DIR)/top_placed.log 2>&1 || { tail -5 $(FLAT_DIR)/top_placed.log; exit 1; }; \
		netlist=$(FLAT_DIR)/top_placed.v; spef=$(FLAT_DIR)/top_placed.spef; def=$(FLAT_DIR)/top_placed.def; \
	fi; \
	status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			$(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_STAGE=$$stage \
			FLAT_TOP_NETLIST=$$netlist FLAT_TOP_SPEF=$$spef FLAT_TOP_DEF=$$def \
			$(FLAT_TIMER) flow/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$${mode}_$$corner.log | grep -E '^(flat|Error)'; \
			if [ $$? -ne 0 ] || grep -q '^Error' $(FLAT_DIR)/$${mode}_$$corner.log || \
				[ ! -f $(FLAT_DIR)/$${mode}_$$corner.rpt ]; then status=1; fi; \
		done; \
	done; \
	result=PASS; if [ $$status -ne 0 ]; then result=FAIL; fi; \
	label=routed; if [ $$stage = cts ]; then label="placed, not routed"; fi; \
	{ echo "Flat timing with the top $$label: $$result"; echo; \
		grep -h '^flat' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log)); \
		for section in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt)); do \
			echo; echo; cat $$section; \
		done; } > $(FLAT_REPORT) 2>/dev/null; \
	echo "flat timing with the top $$label: $$result, see $(FLAT_REPORT)"; \
	exit $$status

.PHONY: flat-timing
