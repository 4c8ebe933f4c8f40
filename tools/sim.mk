# SIMULATION OF THE PROJECT'S OWN BENCHES
SIM_MODELS := macros/sram_1r1w_128x64/sram_1r1w_128x64.v macros/fakeram_256x64/fakeram_256x64.v \
	tb/cells/ICGx1_ASAP7_75t_R.v

build/tb/rot_latency_tb/Vrot_latency_tb: $(wildcard rtl/*.v) $(SIM_MODELS) tb/rot_latency_tb.sv
	@mkdir -p build/tb
	$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --top-module rot_latency_tb \
		-Mdir build/tb/rot_latency_tb $(wildcard rtl/*.v) $(SIM_MODELS) tb/rot_latency_tb.sv \
		> build/tb/rot_latency_tb.build.log 2>&1 || { tail -20 build/tb/rot_latency_tb.build.log; exit 1; }

# The bank latency bench passes as built, and fails when one bank's return path has an extra register.
test-latency: build/tb/rot_latency_tb/Vrot_latency_tb
	build/tb/rot_latency_tb/Vrot_latency_tb | tee build/tb/rot_latency.log | grep -E "latency|BENCH"
	grep -qx "BENCH PASS" build/tb/rot_latency.log && ! grep -q "BENCH FAIL" build/tb/rot_latency.log
	! build/tb/rot_latency_tb/Vrot_latency_tb +extra_bank=5 > build/tb/rot_latency_fault.log 2>&1
	grep -q "BENCH FAIL" build/tb/rot_latency_fault.log

.PHONY: test-latency

# The top-level bench with the design's assertions enabled (context state against its shadow, one grant a
# request), every run of design.json, each of which must end in BENCH PASS.
build/tb/rot_tb/Vrot_tb: $(wildcard rtl/*.v) $(SIM_MODELS) tb/rot_tb.sv
	@mkdir -p build/tb
	$(SIM_VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module rot_tb \
		-Mdir build/tb/rot_tb $(wildcard rtl/*.v) $(SIM_MODELS) tb/rot_tb.sv \
		> build/tb/rot_tb.build.log 2>&1 || { tail -20 build/tb/rot_tb.build.log; exit 1; }

test-assertions: build/tb/rot_tb/Vrot_tb
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
		log=build/tb/assert.$$(echo $$plusargs | tr -c 'a-z0-9=\n' '_').log; \
		build/tb/rot_tb/Vrot_tb $$plusargs +period_ns=1.176 > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|Assertion failed" $$log; then \
			echo "FAIL $$plusargs (exit $$status, $$log)"; tail -5 $$log; exit 1; \
		fi; \
		echo "PASS $$plusargs"; \
	done

.PHONY: test-assertions

# The release 1.1 bench on the patched sources, with the design's assertions and the ENGINE_STATUS probe, which
# compares each read where the core takes it and the lanes' counts with the bench's model. Every run of the
# ECO's design.json must end in BENCH PASS with no assertion failure.
ECO_BENCH_JSON := eco/engine_status/design.json
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BENCH_JSON)"))["bench"]["files"]))')

build/tb_eco/rot_tb/Vrot_tb: $(ECO_BENCH_JSON) $(ECO_BENCH_FILES) build/eco/engine_status/src/tb/rot_engine_status_probe.sv
	@mkdir -p build/tb_eco
	$(SIM_VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module rot_tb \
		-Mdir build/tb_eco/rot_tb $(ECO_BENCH_FILES) build/eco/engine_status/src/tb/rot_engine_status_probe.sv \
		> build/tb_eco/rot_tb.build.log 2>&1 || { tail -20 build/tb_eco/rot_tb.build.log; exit 1; }

# The patched sources are made first, so that the bench's prerequisites are read once they exist.
test-assertions-eco: eco-src
	$(MAKE) build/tb_eco/rot_tb/Vrot_tb
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_BENCH_JSON)"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
		log=build/tb_eco/assert.$$(echo $$plusargs | tr -c 'a-z0-9=\n' '_').log; \
		build/tb_eco/rot_tb/Vrot_tb $$plusargs +period_ns=1.176 > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|Assertion failed\|%Error" $$log; then \
			echo "FAIL $$plusargs (exit $$status, $$log)"; tail -5 $$log; exit 1; \
		fi; \
		echo "PASS $$plusargs: $$(grep 'ENGINE_STATUS probe' $$log)"; \
	done

.PHONY: test-assertions-eco

# CORE REQUEST ACROSS RESETS
# The ring node's request to the core registers across a core reset alone (case A) and across power-up (case B),
# at the ports of rot_top. Every run on the patched sources must pass. The unmended copy has release 1.1's patch
# without the request arming, and there case A's releases at 13.5 to 14.5 ring cycles at both rates and case B
# from a CTRL write must fail for the reasons that the bench names. The four-state simulator compiles and runs in
# one step, so each of its runs builds anew.
CORE_REQUEST_TB := tb/core_request/core_request_tb.sv
CORE_REQUEST_DIR := build/tb_core_request
CORE_REQUEST_ECO_RTL := build/eco/engine_status/src/rtl
CORE_REQUEST_UNMENDED := build/eco/unmended/src
CORE_REQUEST_JSON := eco/engine_status/design.json
CORE_REQUEST_RTL_mended = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CORE_REQUEST_JSON)"))["files"]))')
CORE_REQUEST_RTL_unmended = $(subst $(CORE_REQUEST_ECO_RTL)/,$(CORE_REQUEST_UNMENDED)/rtl/,$(CORE_REQUEST_RTL_mended))
CORE_REQUEST_STAMP_mended := $(CORE_REQUEST_ECO_RTL)/.patched
CORE_REQUEST_STAMP_unmended := $(CORE_REQUEST_UNMENDED)/rtl/.patched

# The arming registers exist only in the mended core registers, whose known values the bench then checks too.
CORE_REQUEST_DEFINES_mended := +define+CORE_REGS_ARMING
CORE_REQUEST_DEFINES_unmended :=

CORE_REQUEST_PERIODS := 1.176 1.000
CORE_REQUEST_RESET_PHASES := 0.25 0.75
CORE_REQUEST_RELEASES := 0.5 1 1.5 12 12.5 13 13.5 14 14.5 15 15.5 16
CORE_REQUEST_NAMED_RELEASES := 13.5 14 14.5
CORE_REQUEST_POWER_UP_PHASES := 0 0.3 0.6 0.9
CORE_REQUEST_FOUR_STATE_PHASE := 0.25

# Named runs: case A at the named releases, both rates, every two-state phase and the four-state one; case B from
# a CTRL write in both simulations.
CORE_REQUEST_NAMED := $(words \
	$(foreach phase,$(CORE_REQUEST_RESET_PHASES) $(CORE_REQUEST_FOUR_STATE_PHASE),\
		$(foreach period,$(CORE_REQUEST_PERIODS),$(CORE_REQUEST_NAMED_RELEASES))) \
	$(CORE_REQUEST_POWER_UP_PHASES) $(CORE_REQUEST_POWER_UP_PHASES))

# unmended copy
$(CORE_REQUEST_STAMP_unmended): eco/engine_status/rtl.patch $(wildcard rtl/*.v)
	rm -rf $(CORE_REQUEST_UNMENDED)/rtl
	mkdir -p $(CORE_REQUEST_UNMENDED)
	cp -r rtl $(CORE_REQUEST_UNMENDED)/
	patch -d $(CORE_REQUEST_UNMENDED) -p1 --quiet --no-backup-if-mismatch < eco/engine_status/rtl.patch
	touch $@

# two-state builds
define core_request_build
$(CORE_REQUEST_DIR)/$(1)/Vcore_request_tb: $(CORE_REQUEST_STAMP_$(1)) $(SIM_MODELS) $(CORE_REQUEST_TB)
	@mkdir -p $(CORE_REQUEST_DIR)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module core_request_tb \
		-Mdir $(CORE_REQUEST_DIR)/$(1) $$(CORE_REQUEST_RTL_$(1)) $(SIM_MODELS) $(CORE_REQUEST_DEFINES_$(1)) \
		$(CORE_REQUEST_TB) > $(CORE_REQUEST_DIR)/$(1).build.log 2>&1 || \
		{ tail -20 $(CORE_REQUEST_DIR)/$(1).build.log; exit 1; }
endef
$(foreach variant,mended unmended,$(eval $(call core_request_build,$(variant))))

# runs, one a line: the simulation and its plusargs
core_request_runs = \
	for period in $(CORE_REQUEST_PERIODS); do for phase in $(CORE_REQUEST_RESET_PHASES); do \
		for release in $(CORE_REQUEST_RELEASES); do \
			echo "two_state +case=core_reset +period_ns=$$period +phase_ns=$$phase +release=$$release"; \
		done; \
	done; done; \
	for period in $(CORE_REQUEST_PERIODS); do for release in $(CORE_REQUEST_NAMED_RELEASES); do \
		echo "four_state +case=core_reset +period_ns=$$period +phase_ns=$(CORE_REQUEST_FOUR_STATE_PHASE)" \
			"+release=$$release"; \
	done; done; \
	for phase in $(CORE_REQUEST_POWER_UP_PHASES); do \
		echo "two_state +case=power_up +start=write +period_ns=1.000 +phase_ns=$$phase"; \
		echo "four_state +case=power_up +start=write +period_ns=1.000 +phase_ns=$$phase"; \
		echo "four_state +case=power_up +start=unknown +period_ns=1.000 +phase_ns=$$phase"; \
	done

# Every run of one variant. A run passes with exit 0, BENCH PASS and no failure line, and fails with a non-zero
# exit and BENCH FAIL; anything else (crash, time-out, no verdict) is BROKEN. The table has the verdict, the
# run, its log and the bench's result line.
core_request_run_all = \
	rm -rf $(CORE_REQUEST_DIR)/$(1)_logs $(CORE_REQUEST_DIR)/$(1).table; mkdir -p $(CORE_REQUEST_DIR)/$(1)_logs; \
	{ $(core_request_runs); } | while read -r simulation plusargs; do \
		log=$(CORE_REQUEST_DIR)/$(1)_logs/$$simulation$$(echo $$plusargs | tr -c 'a-z0-9.=\n' '_').log; \
		start=$$(date +%s.%N); \
		if [ $$simulation = two_state ]; then \
			timeout 60 $(CORE_REQUEST_DIR)/$(1)/Vcore_request_tb $$plusargs > $$log 2>&1; \
		else \
			timeout 120 $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
				$(CORE_REQUEST_RTL_$(1)) $(SIM_MODELS) $(CORE_REQUEST_DEFINES_$(1)) $(CORE_REQUEST_TB) \
				--top core_request_tb $$plusargs > $$log 2>&1; \
		fi; status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "^FAIL " $$log; then verdict=PASS; \
		elif [ $$status -ne 0 ] && grep -qx "BENCH FAIL" $$log; then verdict=FAIL; \
		else verdict=BROKEN; fi; \
		result=$$(grep -m1 "^result" $$log | cut -d: -f2-); \
		printf "%-6s %-10s %-70s %5.2f s %s\n" $$verdict $$simulation "$$plusargs" $$seconds "$$result"; \
		echo "$$verdict|$$simulation $$plusargs|$$log" >> $(CORE_REQUEST_DIR)/$(1).table; \
	done; \
	test $$(wc -l < $(CORE_REQUEST_DIR)/$(1).table) -eq $$({ $(core_request_runs); } | wc -l)

test-core-request: eco-src
	$(MAKE) $(CORE_REQUEST_DIR)/mended/Vcore_request_tb
	@$(call core_request_run_all,mended)
	@failed=$$(grep -vc "^PASS|" $(CORE_REQUEST_DIR)/mended.table); \
	echo "$$(grep -c "^PASS|" $(CORE_REQUEST_DIR)/mended.table) runs pass, $$failed fail or broke"; \
	test $$failed -eq 0

# A named run counts only when it fails with the bench's message for the fault: a write answered with status 01
# that was performed (case A), and CTRL at 0005 after power-up (case B from a CTRL write).
test-core-request-unmended: $(CORE_REQUEST_STAMP_unmended) $(CORE_REQUEST_DIR)/unmended/Vcore_request_tb
	@$(call core_request_run_all,unmended)
	@echo "runs that fail on the unmended RTL:"; \
	grep "^FAIL|" $(CORE_REQUEST_DIR)/unmended.table | cut -d'|' -f2 | sed 's/^/  /'; \
	missed=0; named=0; \
	while IFS='|' read -r verdict run log; do \
		message=""; \
		for release in $(CORE_REQUEST_NAMED_RELEASES); do \
			case "$$run" in \
				*"+case=core_reset "*"+release=$$release") message="a write answered with status 01 was performed";; \
			esac; \
		done; \
		case "$$run" in \
			*"+case=power_up +start=write "*) message="CTRL reads 0005 after power-up";; \
		esac; \
		if [ $$verdict = BROKEN ]; then echo "broken run: $$run ($$log)"; missed=$$((missed + 1)); fi; \
		[ -n "$$message" ] || continue; \
		named=$$((named + 1)); \
		if [ $$verdict != FAIL ] || ! grep -q "$$message" $$log; then \
			echo "named run does not fail as expected: $$run ($$log)"; missed=$$((missed + 1)); \
		fi; \
	done < $(CORE_REQUEST_DIR)/unmended.table; \
	echo "$$named named runs, $$missed not failing as expected"; \
	test $$named -eq $(CORE_REQUEST_NAMED) && test $$missed -eq 0

.PHONY: test-core-request test-core-request-unmended
