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
