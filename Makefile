SHELL := /bin/bash
LEVELS := rot_lane rot_buffer rot_top
RELEASE_CONSTRAINTS := $(wildcard constraints/*.sdc $(foreach level,$(LEVELS),constraints/$(level)/*.sdc))

# The 1 GHz speed grade builds every level again in folders of its own, named by the level and the grade.
GRADE := 1ghz
GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))

include tools/tools.mk
include tools/sim.mk
-include tools/checks.mk
-include flow/flow.mk
-include flow/early.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/grade.mk

# TESTS
# The README's test command, run by CI: the model, the sign-off command's function checks on every level with
# coverage at the top and on the release 1.1 ECO's patched RTL and bench, the design checks of the 1 GHz grade,
# both benches with assertions enabled, the bank latency bench, the lane's flow through placement with its checks,
# equivalence of that netlist, early sign-off of every level of both grades, and the mutants of the top-level
# bench, and the core request bench across resets on the patched sources and on a copy without the request
# arming, where it must fail. Each step writes only its own files, so they run side by side under make -j, the
# mutants first because they take longest.
test: test-mutants test-function test-assertions test-assertions-eco test-latency test-model layout-ci \
	equiv-rot_lane early test-core-request test-core-request-unmended

test-model:
	python3 -m unittest discover -s model

test-function: $(foreach level,$(LEVELS) $(GRADE_LEVELS),function-$(level)) function-rot_top_engine_status

# The top's bench reaches every module, so coverage is judged there. The grade's levels build the released
# modules and the ECO's top, whose benches run above, so they get the design check alone.
FUNCTION_CHECKS := lock,design,bench
FUNCTION_CHECKS_rot_top := lock,design,bench,coverage
$(foreach level,$(GRADE_LEVELS),$(eval FUNCTION_CHECKS_$(level) := lock,design))

function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(or $(FUNCTION_CHECKS_$*),$(FUNCTION_CHECKS)) \
		--out build/signoff_function/$*

# The ECO's configuration and the grade's top read the patched RTL and bench, in their function checks and in
# their whole sign-off runs.
function-rot_top_engine_status function-rot_top_$(GRADE) signoff-rot_top_$(GRADE): eco-src

# The buffer's own mutants count the bank latency bench beside the top's.
test-mutants: mutants-rot_top mutants-rot_buffer

mutants-%:
	signoff run signoff/$*.toml -j $(THREADS) --only mutants --out build/signoff_mutants/$*

.PHONY: test test-model test-function test-mutants

# SIGN-OFF
# Every level from the sources to GDS, a whole sign-off run of each, one at a time and the partitions first, then
# the ECO of release 1.1 on the released top and its own run, then the project's own checks and flat timing on
# both tops. The 1 GHz grade follows in the same order. It runs outside CI; its failures are the next work.
signoff:
	$(MAKE) signoff-release
	$(MAKE) signoff-$(GRADE)

signoff-release:
	$(MAKE) gds-rot_lane gds-rot_buffer final-views
	$(MAKE) signoff-rot_lane
	$(MAKE) signoff-rot_buffer
	$(MAKE) gds-rot_top
	$(MAKE) signoff-rot_top
	$(MAKE) eco-$(ECO)
	$(MAKE) signoff-rot_top_$(ECO)
	$(MAKE) checks xcheck-netlist flat-timing
	$(MAKE) eco-checks eco-flat-timing

signoff-$(GRADE):
	$(MAKE) gds-rot_lane_$(GRADE) gds-rot_buffer_$(GRADE) final-views-$(GRADE)
	$(MAKE) signoff-rot_lane_$(GRADE)
	$(MAKE) signoff-rot_buffer_$(GRADE)
	$(MAKE) gds-rot_top_$(GRADE)
	$(MAKE) signoff-rot_top_$(GRADE)
	$(MAKE) checks-$(GRADE) flat-timing-$(GRADE)

.PHONY: signoff signoff-release signoff-$(GRADE)

# PICTURES FOR THE DOCUMENTS
# Copies of the layout pictures, scaled down for the repository.
DOC_PICTURES := doc/images/rot_lane_final.png doc/images/rot_buffer_final.png doc/images/rot_buffer_congestion.png \
	doc/images/rot_top_final.png doc/images/rot_top_eco_final.png doc/images/rot_top_eco_east.png \
	doc/images/rot_top_eco_west.png doc/images/rot_top_1ghz_final.png doc/images/rot_lane_1ghz_final.png \
	doc/images/rot_lane_1ghz_spares.png doc/images/rot_top_1ghz_spares.png doc/images/rot_top_1ghz_congestion.png \
	doc/images/rot_top_1ghz_south_congestion.png

doc/images/rot_lane_final.png: build/rot_lane/images/final.png
doc/images/rot_buffer_final.png: build/rot_buffer/images/final.png
doc/images/rot_buffer_congestion.png: build/rot_buffer/images/groute_congestion.png
doc/images/rot_top_final.png: build/rot_top/images/final.png
doc/images/rot_top_eco_final.png: build/rot_top_engine_status/images/final.png
doc/images/rot_top_eco_east.png: build/rot_top_engine_status/images/eco_east.png
doc/images/rot_top_eco_west.png: build/rot_top_engine_status/images/eco_west.png
doc/images/rot_top_1ghz_final.png: build/rot_top_$(GRADE)/images/final.png
doc/images/rot_lane_1ghz_final.png: build/rot_lane_$(GRADE)/images/final.png
doc/images/rot_lane_1ghz_spares.png: build/rot_lane_$(GRADE)/images/spares.png
doc/images/rot_top_1ghz_spares.png: build/rot_top_$(GRADE)/images/spares.png
doc/images/rot_top_1ghz_congestion.png: build/rot_top_$(GRADE)/images/route_congestion.png
doc/images/rot_top_1ghz_south_congestion.png: build/rot_top_$(GRADE)_south/images/route_congestion.png

$(DOC_PICTURES):
	@mkdir -p doc/images
	convert $< -resize 900x -strip -colors 128 PNG8:$@

pictures: $(DOC_PICTURES)

.PHONY: pictures
