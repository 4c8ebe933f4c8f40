# FUNCTIONAL ECO: ENGINE STATUS
# Release 1.1 adds ENGINE_STATUS to the released top as a functional ECO. Its RTL and bench changes are patches,
# applied here to a copy of the sources, so that rtl/ and tb/ still build release 1.0 unchanged. The core
# registers' request arming (eco/core_request/) is applied after it: the core takes a ring request only once it
# has seen the request low since its own reset ended.
ECO := engine_status
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCHES := eco/$(ECO)/rtl.patch eco/core_request/rtl.patch
ECO_TB_PATCH := eco/$(ECO)/tb.patch

-include tools/eco.mk

# PATCHED SOURCES
# The RTL and the bench are patched apart, so that a change of the bench alone leaves the synthesis and the ECO
# as they are.
$(ECO_SRC)/rtl/.patched: $(ECO_RTL_PATCHES) $(wildcard rtl/*.v)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	for patch in $(ECO_RTL_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_SRC)/tb/.patched: $(ECO_TB_PATCH) $(wildcard tb/*.sv tb/*/*.sv tb/cells/*.v)
	rm -rf $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_TB_PATCH)
	touch $@

eco-src: $(ECO_SRC)/rtl/.patched $(ECO_SRC)/tb/.patched

.PHONY: eco-src

# PATCH
# The registers that the patched synthesis changes against the released one, and the gates to copy.
ECO_BUILD := build/rot_top_$(ECO)
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl

$(ECO_PATCH) $(ECO_DIR)/patch/summary.json &: build/rot_top/synth.v $(ECO_DIR)/synth/synth.v scripts/eco_cones.py \
		scripts/netlist.py scripts/liberty_cells.py $(TOP_PARTITION_LEFS)
	mkdir -p $(ECO_DIR)/patch
	python3 scripts/eco_cones.py --old build/rot_top/synth.v --new $(ECO_DIR)/synth/synth.v --top rot_top \
		--liberty $(SYNTH_CELL_LIBS) --lef $(TOP_PARTITION_LEFS) --prefix eco_ --out $(ECO_DIR)/patch

# LAYOUT
# The ECO starts from a copy of the released top's routed database.
$(ECO_BUILD)/start.odb: build/rot_top/final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/start.odb \
		$(ECO_PATCH) flow/rot_top/eco.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_PARTITION_VIEWS)
	ECO_PATCH=$(ECO_PATCH) FLOW_LEVEL=rot_top FLOW_BUILD=$(ECO_BUILD) $(call PNR_STAGE,$(ECO_BUILD)/eco) flow/rot_top/eco.tcl

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/finish.py $(TOP_PARTITION_LEFS) \
		$(foreach level,$(TOP_PARTITIONS),build/$(level)/final.gds)
	klayout -zz -r flow/finish.py -rd def_file=$< -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_FINISH_LEFS)" -rd gds_files="$(TOP_FINISH_GDS)" \
		-rd allow_empty='$(FINISH_EMPTY)' -rd out_file=$@ 2>&1 | tee $(ECO_BUILD)/finish.log; \
	test $${PIPESTATUS[0]} -eq 0

.PRECIOUS: $(ECO_BUILD)/start.odb $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
	$(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds

# PICTURES
# The ECO's top, and the middle row's ends, where the new cells went, with those cells highlighted.
eco_viewer = FLOW_LEVEL=rot_top FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=final QT_QPA_PLATFORM=offscreen $(VIEWER)

$(ECO_BUILD)/images/final.png: $(ECO_BUILD)/final.def flow/image.tcl
	$(eco_viewer) -log $(ECO_BUILD)/image_final.log flow/image.tcl

$(ECO_BUILD)/images/eco_east.png $(ECO_BUILD)/images/eco_west.png &: $(ECO_BUILD)/final.def flow/image.tcl
	FLOW_HIGHLIGHT='eco_* u_engine_status.*' FLOW_AREA='250 40 332 126' FLOW_PICTURE_NAME=eco_east \
		$(eco_viewer) -log $(ECO_BUILD)/image_eco_east.log flow/image.tcl
	FLOW_HIGHLIGHT='eco_* u_engine_status.*' FLOW_AREA='0 40 82 126' FLOW_PICTURE_NAME=eco_west \
		$(eco_viewer) -log $(ECO_BUILD)/image_eco_west.log flow/image.tcl

eco-$(ECO): $(ECO_BUILD)/final.gds $(ECO_BUILD)/images/final.png $(ECO_BUILD)/images/eco_east.png

# SIGN-OFF
signoff-rot_top_$(ECO): $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(TOP_PARTITION_LEFS) signoff/rot_top.bumps.toml \
		$(ECO_SRC)/rtl/.patched $(ECO_SRC)/tb/.patched $(ECO_DIR)/synth/synth.v
	signoff run signoff/rot_top_$(ECO).toml --out build/signoff_rot_top_$(ECO)

.PHONY: eco-$(ECO) signoff-rot_top_$(ECO)

# CHECKS OF THE ECO'S TOP
# The project's checks and flat timing on the ECO's top, in folders of their own: scan shift simulation of the
# top's chains with the released partitions inside, the four-state reset check on the patched RTL and on the
# ECO's netlist, channel widths and the SLVT share.
ECO_CHECK_DIR := build/checks_$(ECO)
ECO_TOP_NETLISTS := $(ECO_BUILD)/final.v build/rot_lane/final.v build/rot_buffer/final.v

eco-checks: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_SRC)/rtl/.patched
	$(MAKE) scan-sim-rot_top xcheck-rtl xcheck-netlist check-channels check-slvt CHECK_DIR=$(ECO_CHECK_DIR) \
		SCAN_NETLISTS_rot_top="$(ECO_TOP_NETLISTS)" CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v \
		XCHECK_RTL="$(ECO_SRC)/rtl/*.v" CHANNEL_DEF=$(ECO_BUILD)/final.def \
		SLVT_DEFS="rot_lane=build/rot_lane/final.def rot_buffer=build/rot_buffer/final.def rot_top=$(ECO_BUILD)/final.def"

eco-flat-timing: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef
	$(MAKE) flat-timing FLAT_DIR=build/flat_$(ECO) FLAT_TOP_BUILD=$(ECO_BUILD)

.PHONY: eco-checks eco-flat-timing
