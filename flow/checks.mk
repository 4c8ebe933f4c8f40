# CHANNEL WIDTHS
# The top's routed DEF where it is newer than the placement, else the placed one, against the partitions'
# abstracts. Every plain channel between partition instances is at most 8 um wide.
CHANNEL_MAX_UM ?= 8
CHANNEL_DEF ?= $(shell test build/rot_top/final.def -nt build/rot_top/place.odb && echo build/rot_top/final.def \
	|| echo build/rot_top/place.def)
CHANNEL_LEFS ?= $(foreach level,$(FLOW_LEVELS),build/$(level)/views/$(level).lef)

check-channels:
	python3 scripts/check_channels.py --max-um $(CHANNEL_MAX_UM) $(addprefix --lef ,$(CHANNEL_LEFS)) $(CHANNEL_DEF)

# THRESHOLD VOLTAGE SHARE
# Each level's final DEF, the placed one where there is none yet, with taps and fill left out. The top is also
# counted with its partitions inside.
SLVT_MAX_PCT ?= 25
SLVT_DEFS ?= $(foreach level,$(FLOW_LEVELS),$(level)=$(firstword $(wildcard build/$(level)/final.def) \
	build/$(level)/place.def)) rot_top=$(CHANNEL_DEF)

check-slvt:
	python3 scripts/check_slvt.py --max-pct $(SLVT_MAX_PCT) $(SLVT_DEFS)

.PHONY: check-channels check-slvt

# SCAN ENABLE LOADS
# scan_en is traced through buffers and inverters in each level's final netlist, and at the top on into the
# partitions' final netlists. Every load must be the scan enable of a scan flop or the test enable of a clock gate,
# because the flow's constraints give paths from scan_en four core periods on that ground.
CHECK_DIR ?= build/checks
SCAN_ENABLE_LEVELS := rot_lane rot_buffer rot_top
SCAN_ENABLE_NETLISTS_rot_lane ?= build/rot_lane/final.v
SCAN_ENABLE_NETLISTS_rot_buffer ?= build/rot_buffer/final.v
SCAN_ENABLE_NETLISTS_rot_top ?= build/rot_top/final.v build/rot_lane/final.v build/rot_buffer/final.v
SCAN_ENABLE_CHECK = python3 scripts/check_scan_enable.py $(addprefix --lib ,$(SYNTH_CELL_LIBS))

define scan_enable_rule
check-scan-enable-$(1):
	@mkdir -p $(CHECK_DIR)
	$(SCAN_ENABLE_CHECK) --top $(1) --report $(CHECK_DIR)/scan_enable_$(1).rpt $(SCAN_ENABLE_NETLISTS_$(1))
endef
$(foreach level,$(SCAN_ENABLE_LEVELS),$(eval $(call scan_enable_rule,$(level))))

check-scan-enable: $(foreach level,$(SCAN_ENABLE_LEVELS),check-scan-enable-$(level))

# The fault target passes only when the check fails on a copy of the lane's netlist with scan_en on a NAND2 input.
SCAN_ENABLE_FAULT_NETLIST ?= $(SCAN_ENABLE_NETLISTS_rot_lane)
SCAN_ENABLE_FAULT_COPY ?= $(CHECK_DIR)/scan_enable_fault/rot_lane.v

check-scan-enable-fault:
	python3 tests/faults/scan_enable_nand.py --netlist $(SCAN_ENABLE_FAULT_NETLIST) --copy $(SCAN_ENABLE_FAULT_COPY) \
		$(addprefix --lib ,$(SYNTH_CELL_LIBS))

# The fault target passes only when the scan trace fails on a copy of the grade lane's netlist in which a spare
# flop's scan enable is on scan_en.
SPARE_SCAN_FAULT_NETLIST ?= build/rot_lane_$(GRADE)/final.v

check-spare-scan-fault:
	python3 tests/faults/spare_flop_scan.py --netlist $(SPARE_SCAN_FAULT_NETLIST) --top rot_lane \
		--out $(CHECK_DIR)/spare_scan_fault $(addprefix --lib ,$(SYNTH_CELL_LIBS))

.PHONY: check-spare-scan-fault
.PHONY: check-scan-enable check-scan-enable-fault $(foreach level,$(SCAN_ENABLE_LEVELS),check-scan-enable-$(level))

# The project checks run this one too.
checks: check-scan-enable

# RELEASE REBUILT
# The released databases must come out of a rebuild byte for byte: DEF, netlist and SPEF by their digests, and the
# GDS, which carries its write time, by a layout XOR against a reference build (REFERENCE, a build folder). The
# digests are release 1.4's; each earlier release's file serves a rebuild of its own commit.
RELEASE_DIGESTS := runs/release-1.4.sha256
RELEASE_GDS := rot_lane rot_buffer rot_top rot_top_engine_status rot_lane_$(GRADE) rot_buffer_$(GRADE) rot_top_$(GRADE)

compare-release:
	sha256sum -c $(RELEASE_DIGESTS)
	@test -n "$(REFERENCE)" || { echo "compare-release: REFERENCE names no build folder"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	for level in $(RELEASE_GDS); do \
		$(PYTHON_EXE) scripts/gds_xor.py $(REFERENCE)/$$level/final.gds build/$$level/final.gds \
			> $(CHECK_DIR)/gds_xor_$$level.rpt || { tail -3 $(CHECK_DIR)/gds_xor_$$level.rpt; exit 1; }; \
		tail -1 $(CHECK_DIR)/gds_xor_$$level.rpt; \
	done

.PHONY: compare-release
