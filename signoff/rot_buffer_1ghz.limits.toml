kind = "block"
kit = "asap7"
cells = 38000                      # twice the buffer partition's estimate of 19,000

[limits]
ir_drop_pct = 0.5                  # partition's share of the 3% a rail; the top grid has 2.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.71     # each bank: 4.0 mW at 850 MHz, scaled to 1 GHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000                  # 1 GHz speed grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"               # the released outline: 187.488 x 71.820 um
max = 13466
