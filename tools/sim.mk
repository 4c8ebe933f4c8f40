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
