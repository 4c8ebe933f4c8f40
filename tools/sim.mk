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
