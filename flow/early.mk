# EARLY SIGN-OFF
# Constraints and taps of every level of both grades before routing. The partitions are judged on the DEF of
# their placed database and the tops on their synthesized netlists, since CI places no top. EARLY_INPUT_<top> can
# name a placed DEF of that top instead.
EARLY_LEVELS := $(LEVELS) $(GRADE_LEVELS)

$(foreach level,$(filter-out $(TOP_LEVELS),$(EARLY_LEVELS)),$(eval EARLY_INPUT_$(level) ?= build/$(level)/place.def))
$(foreach level,$(TOP_LEVELS),$(eval EARLY_INPUT_$(level) ?= build/$(level)/synth.v))

# A top's configuration names its partitions' routed views, and its early run reads the placed ones.
$(foreach level,$(TOP_LEVELS),$(eval EARLY_DEFINES_$(level) := -D views=views))
$(foreach level,$(TOP_LEVELS),$(eval EARLY_VIEWS_$(level) := $(call partition_views,$(TOP_PARTITION_BUILDS_$(level)))))

$(addprefix early-,$(EARLY_LEVELS)): early-%: signoff/%.toml signoff/%.limits.toml
	signoff run signoff/$*.toml -j $(THREADS) $(EARLY_DEFINES_$*) --early $(EARLY_INPUT_$*) --out build/signoff_early_$*

$(foreach level,$(EARLY_LEVELS),$(eval early-$(level): $(EARLY_INPUT_$(level)) $(EARLY_VIEWS_$(level))))

early: $(addprefix early-,$(EARLY_LEVELS))

.PHONY: early $(addprefix early-,$(EARLY_LEVELS))
