# SPEED GRADE SYNTHESIS
# The grade's partitions are synthesized from the released RTL and its top from the RTL with the ENGINE_STATUS
# patch, each against the grade's own functional constraints.
GRADE_SYNTH_DEPS := $(wildcard rtl/*.v) $(RELEASE_CONSTRAINTS) tools/synth.tcl $(SYNTH_MACRO_LIBS)

define grade_synth_rule
build/$(1)_$(GRADE)/synth.v: rtl/$(1).v $(GRADE_SYNTH_DEPS) $(wildcard constraints/$(1)_$(GRADE)/*.sdc)
	$$(call synth_run,$(1),rtl,build/$(1)_$(GRADE),constraints/$(1)_$(GRADE)/func.sdc)
endef
$(foreach level,rot_lane rot_buffer,$(eval $(call grade_synth_rule,$(level))))

build/rot_top_$(GRADE)/synth.v: $(ECO_SRC)/rtl/.patched $(GRADE_SYNTH_DEPS) $(wildcard constraints/rot_top_$(GRADE)/*.sdc)
	$(call synth_run,rot_top,$(ECO_SRC)/rtl,build/rot_top_$(GRADE),constraints/rot_top_$(GRADE)/func.sdc)

.PRECIOUS: $(foreach level,$(GRADE_LEVELS),build/$(level)/synth.v)

# FLAT TIMING
# Both levels of the grade linked flat, each lane in its own placement, against the grade's top constraints.
flat-timing-$(GRADE):
	$(MAKE) flat-timing FLAT_DIR=build/flat_$(GRADE) FLAT_TOP_BUILD=build/rot_top_$(GRADE) \
		FLAT_LANE_BUILD=rot_lane_$(GRADE) FLAT_BUFFER_BUILD=rot_buffer_$(GRADE) FLAT_CONSTRAINTS=rot_top_$(GRADE)

.PHONY: flat-timing-$(GRADE)

# PROJECT CHECKS
# The project's checks on the grade's layouts, in a folder of their own: scan shift simulation at every level, the
# four-state reset check on the patched RTL, with the grade's partitions and on the grade top's netlist, channels,
# the SLVT share, the scan enable loads and the spare islands of every level, with the scan trace's fault on a
# spare flop.
GRADE_CHECK_DIR := build/checks_$(GRADE)
GRADE_PARTITION_NETLISTS := build/rot_lane_$(GRADE)/final.v build/rot_buffer_$(GRADE)/final.v
GRADE_TOP_NETLISTS := build/rot_top_$(GRADE)/final.v $(GRADE_PARTITION_NETLISTS)

GRADE_SPARE_CHECKS := $(foreach level,$(GRADE_LEVELS),build/$(level)/reports/spare_check_final.rpt)

checks-$(GRADE): build/rot_top_$(GRADE)/final.v build/rot_top_$(GRADE)/final.def $(GRADE_PARTITION_NETLISTS) \
		$(ECO_SRC)/rtl/.patched $(GRADE_SPARE_CHECKS)
	@cat $(GRADE_SPARE_CHECKS)
	$(MAKE) scan-sim xcheck-rtl xcheck-partitions xcheck-netlist check-channels check-slvt check-scan-enable \
		CHECK_DIR=$(GRADE_CHECK_DIR) CHECK_TOP_NETLIST=build/rot_top_$(GRADE)/final.v \
		SCAN_NETLISTS_rot_lane=build/rot_lane_$(GRADE)/final.v SCAN_NETLISTS_rot_buffer=build/rot_buffer_$(GRADE)/final.v \
		SCAN_NETLISTS_rot_top="$(GRADE_TOP_NETLISTS)" \
		XCHECK_RTL="$(wildcard $(ECO_SRC)/rtl/*.v)" XCHECK_PARTITION_NETLISTS="$(GRADE_PARTITION_NETLISTS)" \
		CHANNEL_DEF=build/rot_top_$(GRADE)/final.def \
		CHANNEL_LEFS="$(foreach level,$(GRADE_FLOW_LEVELS),build/$(level)/views/$(call design_of,$(level)).lef)" \
		SLVT_DEFS="rot_lane=build/rot_lane_$(GRADE)/final.def rot_buffer=build/rot_buffer_$(GRADE)/final.def rot_top=build/rot_top_$(GRADE)/final.def" \
		SCAN_ENABLE_NETLISTS_rot_lane=build/rot_lane_$(GRADE)/final.v \
		SCAN_ENABLE_NETLISTS_rot_buffer=build/rot_buffer_$(GRADE)/final.v SCAN_ENABLE_NETLISTS_rot_top="$(GRADE_TOP_NETLISTS)"
	$(MAKE) check-spare-scan-fault CHECK_DIR=$(GRADE_CHECK_DIR)

.PHONY: checks-$(GRADE)
