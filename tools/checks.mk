# SCAN SHIFT SIMULATION
# The chains are traced in each level's final netlist (the top's placed one while its routed one is missing or
# older), and the bench shifts a pattern through all of them in the simulator, in four states with cell models
# written from the slow Liberty. The partitions' final netlists stand inside the top.
CHECK_DIR := build/checks
CHECK_MACRO_MODELS := macros/sram_1r1w_128x64/sram_1r1w_128x64.v macros/fakeram_256x64/fakeram_256x64.v
CHECK_SIM := $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify

CHECK_TOP_NETLIST := $(shell test build/rot_top/final.v -nt build/rot_top/place.odb && echo build/rot_top/final.v \
	|| echo $(CHECK_DIR)/rot_top_place.v)
SCAN_NETLISTS_rot_lane ?= build/rot_lane/final.v
SCAN_NETLISTS_rot_buffer ?= build/rot_buffer/final.v
SCAN_NETLISTS_rot_top ?= $(CHECK_TOP_NETLIST) build/rot_lane/final.v build/rot_buffer/final.v

# The placed netlist is written from the database as it stands: the check never runs a layout stage.
$(CHECK_DIR)/rot_top_place.v: FORCE_CHECK
	@mkdir -p $(CHECK_DIR)
	test -f build/rot_top/place.odb
	CHECK_DB=build/rot_top/place.odb CHECK_NETLIST=$@ $(PNR) -log $(CHECK_DIR)/rot_top_place.log \
		scripts/write_netlist.tcl

FORCE_CHECK:

define scan_sim_rule
scan-sim-$(1): $(filter $(CHECK_DIR)/%,$(SCAN_NETLISTS_$(1)))
	@rm -rf $(CHECK_DIR)/scan_$(1) && mkdir -p $(CHECK_DIR)/scan_$(1)
	python3 scripts/scan_trace.py --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS)) --out $(CHECK_DIR)/scan_$(1) \
		$(SCAN_NETLISTS_$(1))
	$(CHECK_SIM) -f $(CHECK_DIR)/scan_$(1)/netlist.f $(CHECK_MACRO_MODELS) -I $(CHECK_DIR)/scan_$(1) tb/scan/scan_tb.sv \
		--top scan_tb > $(CHECK_DIR)/scan_$(1)/sim.log 2>&1; status=$$$$?; \
	grep -E '^(chain|SCAN)' $(CHECK_DIR)/scan_$(1)/sim.log; \
	test $$$$status -eq 0 && grep -q '^SCAN PASS' $(CHECK_DIR)/scan_$(1)/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_sim_rule,$(level))))

scan-sim: $(foreach level,$(LEVELS),scan-sim-$(level))

.PHONY: FORCE_CHECK scan-sim $(foreach level,$(LEVELS),scan-sim-$(level))

# FOUR-STATE RESET SIMULATION
# The bench starts rot_top from X, holds both resets for their minimum length and runs idle cycles, a short
# burst on every lane and ring accesses. It runs on the RTL, and on the RTL with the partitions' final
# netlists in place of their RTL. xcheck-netlist runs it on the top's own netlist as well.
XCHECK_RTL ?= $(wildcard rtl/*.v)
XCHECK_PARTITION_NETLISTS := build/rot_lane/final.v build/rot_buffer/final.v
xcheck_run = $(CHECK_SIM) $(2) $(CHECK_MACRO_MODELS) tb/scan/xcheck_tb.sv --top xcheck_tb \
	> $(CHECK_DIR)/xcheck_$(1).log 2>&1; status=$$?; \
	grep -E '^ |cycles|^XCHECK' $(CHECK_DIR)/xcheck_$(1).log | grep -v 'names an instance'; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck_$(1).log
xcheck_models = python3 scripts/liberty_cells.py $(addprefix --lib ,$(SYNTH_CELL_LIBS)) \
	--cell ICGx1_ASAP7_75t_R --out $(CHECK_DIR)/xcheck_$(1) $(2)

xcheck-rtl:
	@mkdir -p $(CHECK_DIR)
	$(call xcheck_run,rtl,$(XCHECK_RTL) tb/cells/ICGx1_ASAP7_75t_R.v)

xcheck-partitions:
	@rm -rf $(CHECK_DIR)/xcheck_partitions && mkdir -p $(CHECK_DIR)/xcheck_partitions
	$(call xcheck_models,partitions,$(XCHECK_PARTITION_NETLISTS))
	$(call xcheck_run,partitions,-f $(CHECK_DIR)/xcheck_partitions/netlist.f \
		$(filter-out %/rot_lane.v %/rot_buffer.v,$(XCHECK_RTL)))

xcheck-netlist: $(filter $(CHECK_DIR)/%,$(CHECK_TOP_NETLIST))
	@rm -rf $(CHECK_DIR)/xcheck_netlist && mkdir -p $(CHECK_DIR)/xcheck_netlist
	$(call xcheck_models,netlist,$(CHECK_TOP_NETLIST) $(XCHECK_PARTITION_NETLISTS))
	$(call xcheck_run,netlist,-f $(CHECK_DIR)/xcheck_netlist/netlist.f)

xcheck: xcheck-rtl xcheck-partitions

.PHONY: xcheck xcheck-rtl xcheck-partitions xcheck-netlist

# ALL PROJECT CHECKS
checks: scan-sim xcheck check-channels check-slvt

.PHONY: checks
