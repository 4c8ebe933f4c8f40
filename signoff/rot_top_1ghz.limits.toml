kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 2.5                  # top grid's share of the 3% a rail; each partition has 0.5

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0                   # register ring, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

# The neighbours' delays are those of the 850 MHz grade: they are set by the
# DMA's and the head formatter's own logic and wires, not by this block's clock.
[[timing.port]]
name = "s_axis_*"                  # compressed input from the page DMA next door
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"                  # compressed output to the head formatter across the die
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 5.0

[[goal]]
figure = "tile_interval_128_cycles"   # engine throughput, scaled to a 128 x 128 tile
value = "bench_tile_interval_cycles * 16384.0 / bench_tile_pixels"
max = 8300

[[goal]]
figure = "die_area_um2"               # the released outline: 331.992 x 165.996 um, 2:1
max = 55111
