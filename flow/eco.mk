# FUNCTIONAL ECO: ENGINE STATUS
# Release 1.1 adds ENGINE_STATUS to the released top as a functional ECO. Its RTL and bench changes are patches,
# applied here to a copy of the sources, so that rtl/ and tb/ still build release 1.0 unchanged.
ECO := engine_status
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

# PATCHED SOURCES
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv tb/cells/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

.PHONY: eco-src
