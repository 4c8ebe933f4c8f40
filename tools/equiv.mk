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

# EARLY SIGN-OFF
# Constraints and taps of every level before routing. The partitions are judged on the DEF of their placed
# database and the top on its synthesized netlist, since CI places no top. EARLY_INPUT_rot_top can name a placed
# DEF of the top instead. The top reads each partition's abstract and timing views.
EARLY_LEVELS := rot_lane rot_buffer rot_top
EARLY_INPUT_rot_lane := build/rot_lane/place.def
EARLY_INPUT_rot_buffer := build/rot_buffer/place.def
EARLY_INPUT_rot_top ?= build/rot_top/synth.v
EARLY_VIEWS := $(foreach part,rot_lane rot_buffer,build/$(part)/views/$(part).lef \
	$(foreach corner,ss tt ff,build/$(part)/views/$(part)_$(corner).lib))

# The top's configuration names the routed partition views; early runs read the placed ones.
EARLY_DEFINES_rot_top := -D views=views

$(addprefix early-,$(EARLY_LEVELS)): early-%: signoff/%.toml signoff/%.limits.toml
	signoff run signoff/$*.toml -j $(THREADS) $(EARLY_DEFINES_$*) --early $(EARLY_INPUT_$*) --out build/signoff_early_$*

early-rot_lane: $(EARLY_INPUT_rot_lane)
early-rot_buffer: $(EARLY_INPUT_rot_buffer)
early-rot_top: $(EARLY_INPUT_rot_top) $(EARLY_VIEWS)

early: $(addprefix early-,$(EARLY_LEVELS))

# The placement stage writes this DEF beside its database. The rule writes it again from the database where make
# rebuilt the database or finds no DEF.
build/%/place.def: build/%/place.odb
	printf '%s\n' 'read_db $<' 'write_def $@' | $(PNR) -log build/$*/place_def.log /dev/stdin > /dev/null

.PHONY: early $(addprefix early-,$(EARLY_LEVELS)) $(addprefix equiv-,$(EQUIV_LEVELS))
