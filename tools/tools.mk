# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# COMMAND LINES FOR OTHER MAKE FILES
# PNR runs a layout script (Tcl with OpenROAD's commands), SIM compiles and runs a testbench from a file list with
# the words that follow, SIM_VERILATE takes Verilator's options, and EQUIV runs an equivalence job file.
PNR := $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
SIM := $(POPPY) sim
SIM_VERILATE := $(POPPY) verilate
EQUIV := $(EQCHECK) --config

# KIT
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

# SYNTHESIS LIBRARIES
# Slow corner (SS, 0.63 V, 100 C) in three threshold voltages; the flavour of each cell is the suffix _L, _R or _SL.
SYNTH_VTS := LVT RVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_MACRO_LIBS := macros/sram_1r1w_128x64/sram_1r1w_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_MACRO_LEFS := macros/sram_1r1w_128x64/sram_1r1w_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# BARRED CELLS
# The platform's weakest cells; flip-flops without a scan twin (DFFHQx4 has Q, the scan flop SDFH has QN alone);
# falling-edge, set-reset and latch cells; scan flops, which are swapped in after the floorplan; clock gates but
# ICGx1, which the RTL instantiates through its wrapper.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# SYNTHESIS
SYNTH_EFFORT ?= high
SYNTH_BLACKBOXES_rot_top := rot_lane rot_buffer
SYNTH_RESETS_rot_lane := rst_n
SYNTH_RESETS_rot_buffer := rst_n
SYNTH_RESETS_rot_top := core_rst_n ring_rst_n

# THRESHOLD VOLTAGES
# At most 25% of the cells may be SLVT. Synthesis has no such budget, so the leakiest twin of each cell is priced
# as larger by this share, and the cell report is held to the cap.
SYNTH_LEAK_PRICE ?= 0.15
SYNTH_SLVT_CAP_PCT := 25

synth-%: build/%/synth.v
	@cat build/$*/synth_cells.rpt
	@awk '$$1 == "slvt_pct" && $$2 > $(SYNTH_SLVT_CAP_PCT) { print "SLVT share " $$2 "% is over the cap of $(SYNTH_SLVT_CAP_PCT)%"; exit 1 }' \
		build/$*/synth_cells.rpt

# synth_run: level, its RTL folder, output folder, and the constraints where they are not the level's own
synth_run = \
	mkdir -p $(3) && \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) SYNTH_CELL_LEFS="$(SYNTH_CELL_LEFS)" SYNTH_MACRO_LEFS="$(SYNTH_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_RESETS="$(SYNTH_RESETS_$(1))" \
	SYNTH_SDC=$(or $(4),constraints/$(1)/func.sdc) SYNTH_RTL_DIR=$(2) DESIGN_HOME=$(CURDIR) \
	$(GATESYN) --run-record $(3)/synth_run.json tools/synth.tcl $(1) $(3) 2>&1 | tee $(3)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0 && \
	sed -n 's/.*FLOW-040.* met with \([0-9.]*\) ps.*/estimate_slack_ps \1/p; s/.*FLOW-040.* missed by \([0-9.]*\) ps.*/estimate_slack_ps -\1/p' \
		$(3)/synth.log >> $(3)/synth_cells.rpt

build/%/synth.v: rtl/%.v $(wildcard rtl/*.v) $(RELEASE_CONSTRAINTS) tools/synth.tcl \
		$(SYNTH_MACRO_LIBS)
	$(call synth_run,$*,rtl,build/$*)

.PRECIOUS: build/%/synth.v

cells:
	@printf "%-11s %8s %8s %7s %10s %6s %6s %6s %9s %9s\n" level cells flops macros area_um2 lvt% rvt% slvt% \
		est_ps wns_ps
	@for level in $(LEVELS); do \
		report=build/$$level/synth_cells.rpt; \
		if [ -f $$report ]; then \
			awk -v level=$$level '{ value[$$1] = $$2 } END { printf "%-11s %8d %8d %7d %10.1f %6.1f %6.1f %6.1f %9.1f %9.1f\n", \
				level, value["cells"], value["registers"], value["macros"], value["area_um2"], value["lvt_pct"], \
				value["rvt_pct"], value["slvt_pct"], value["estimate_slack_ps"], value["worst_slack_ps"] }' $$report; \
		else \
			printf "%-11s %8s\n" $$level "no synthesis yet"; \
		fi; \
	done

.PHONY: cells

include tools/equiv.mk
