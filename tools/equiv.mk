# EQUIVALENCE AFTER PLACEMENT
# The netlist of the placed database, with scan flops, stitched chains and repair buffers, is proved against the
# RTL with scan_en held low. The RTL ties the scan outputs low, so the reference and a copy of the netlist both
# lose them. The checker refuses a path through a link and inputs in its own folder, so it runs in the real path
# of build/LEVEL/equiv and reads its inputs from in/.
EQUIV_LEVELS := rot_lane rot_buffer
EQUIV_CLOCKS_rot_lane := clk
EQUIV_CLOCKS_rot_buffer := clk
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_BUDGET_S ?= 300
EQUIV_LIBS = $(abspath $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))

comma := ,
empty :=
space := $(empty) $(empty)
equiv_quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# Tap cells have no function and no Liberty view, so both netlists leave them out.
equiv_netlist_script = printf '%s\n' \
	'read_db build/$*/place.odb' \
	'set block [ord::get_db_block]' \
	'foreach inst [$$block getInsts] { if {[[$$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} { odb::dbInst_destroy $$inst } }' \
	'write_verilog build/$*/equiv/place.v' \
	'foreach port [$$block getBTerms] { if {[string match {$(EQUIV_SCAN_OUTPUTS)\[*} [$$port getName]]} { odb::dbBTerm_destroy $$port } }' \
	'write_verilog build/$*/equiv/in/netlist.v'

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: build/%/equiv/pass
	@grep -h 'Verdict' build/$*/equiv/eqcheck.out

# Only exit 0 passes. Exit 1 is a difference and 2 no answer within the budget, and both fail.
build/%/equiv/pass: build/%/place.odb build/%/synth.v $(wildcard rtl/*.v) tools/equiv.mk tools/equiv_job.yaml
	rm -rf build/$*/equiv
	mkdir -p build/$*/equiv/in
	$(equiv_netlist_script) | $(PNR) -log build/$*/equiv/netlist.log /dev/stdin > /dev/null
	$(GATESYN) ref --top $* -I rtl -y rtl $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUTS) \
		--threads $(THREADS) --findings build/$*/equiv/reference.findings -o build/$*/equiv/in/reference.v rtl/$*.v
	cp -r build/$*/stages build/$*/equiv/in/stages
	sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS_$*))|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > build/$*/equiv/job.yaml
	(cd $$(realpath build/$*/equiv) && $(EQUIV) job.yaml > eqcheck.out 2>&1) || { status=$$?; \
		grep -h 'Verdict' build/$*/equiv/eqcheck.out || tail -5 build/$*/equiv/eqcheck.out; \
		echo "equivalence of $*: exit $$status, and only 0 passes"; exit 1; }
	touch $@

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))
