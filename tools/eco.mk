# SYNTHESIS OF THE PATCHED TOP
$(ECO_DIR)/synth/synth.v: $(ECO_SRC)/rtl/.patched $(RELEASE_CONSTRAINTS) tools/synth.tcl \
		$(SYNTH_MACRO_LIBS)
	$(call synth_run,rot_top,$(ECO_SRC)/rtl,$(ECO_DIR)/synth)

.PRECIOUS: $(ECO_DIR)/synth/synth.v
