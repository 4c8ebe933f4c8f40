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
