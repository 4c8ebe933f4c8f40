include = ["signoff/rot_top.limits.toml", "signoff/rot_top.bumps.toml"]
design = "eco/engine_status/design.json"

# Partition views: the routed ones for a whole run; early runs may take the
# placed ones with -D views=views.
[vars]
views = "final_views"

# FUNCTIONAL ECO
# Release 1.1 adds ENGINE_STATUS to the released top's routed database, all layers, and the core registers' request
# arming with it. No released cell moves or changes size. The exceptions are the new flops and clock gates of
# u_engine_status and the arming flops of u_core_regs, which join the clock tree, and the released gates that the
# ECO removes: the cones of the changed registers that the patch replaces, with the repair buffers on them (the
# ECO's records list each).
[frozen]
start = "build/rot_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "u_engine_status.*", "u_core_regs.armed*", "u_core_regs.seen_q*", "_13275_", "_18148_",
    "_16529_", "_16531_", "_16532_", "_16536_", "_16537_", "_16539_", "_16541_", "_16543_", "_17141_", "_17142_",
    "_17143_", "_17190_", "_17195_", "_17196_", "_17198_", "_17200_", "_17202_", "_17203_", "_17204_", "_17205_",
    "_17207_", "_17209_", "_17210_", "_17211_", "_17213_", "_17215_", "_17216_", "_17217_", "_17221_", "_17222_",
    "_17672_", "_17673_", "_17674_", "_17675_", "_17792_", "_17793_", "_17794_", "_17795_", "_17796_", "_17797_",
    "_18183_", "load_slew11299", "load_slew11446", "load_slew16128", "load_slew16129", "load_slew16183",
    "load_slew16184", "load_slew16185", "load_slew16186", "load_slew16187", "load_slew16188", "load_slew16268",
    "load_slew16269", "load_slew16297", "load_slew16298", "load_slew16299", "load_slew16323", "load_slew16324",
    "rebuffer2618", "rebuffer2811", "rebuffer3134", "rebuffer3143"
]
reason = "u_engine_status.* and the arming flops of u_core_regs: the new registers and clock gates on the clock tree; the rest: released gates and their buffers removed with the cones that the patch replaces"

[files]
synth = "build/eco/engine_status/synth/synth.v"
def = "build/rot_top_engine_status/final.def"
gds = "build/rot_top_engine_status/final.gds"

[[macro]]
name = "rot_lane"
lef = "build/rot_lane/$views/rot_lane.lef"
gds = "build/rot_lane/final.gds"
lib = { slow = "build/rot_lane/$views/rot_lane_ss.lib", typical = "build/rot_lane/$views/rot_lane_tt.lib", fast = "build/rot_lane/$views/rot_lane_ff.lib" }

[[macro]]
name = "rot_buffer"
lef = "build/rot_buffer/$views/rot_buffer.lef"
gds = "build/rot_buffer/final.gds"
lib = { slow = "build/rot_buffer/$views/rot_buffer_ss.lib", typical = "build/rot_buffer/$views/rot_buffer_tt.lib", fast = "build/rot_buffer/$views/rot_buffer_ff.lib" }

[[macro]]
name = "sram_1r1w_128x64"
lef = "macros/sram_1r1w_128x64/sram_1r1w_128x64.lef"
lib = { typical = "macros/sram_1r1w_128x64/sram_1r1w_128x64.lib" }
model = ["macros/sram_1r1w_128x64/sram_1r1w_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rot_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rot_top/shift.sdc"]

# Scan ports in shift mode: half the 10 ns period each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_req", "u_core_regs.ring_ack", "u_core_regs.in_reset"]
reason = "four-phase request and acknowledge between the ring node and the core registers, and the core's in-reset status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_wdata", "u_ring_node.core_index"]
to = ["u_core_regs.cap_write", "u_core_regs.cap_wdata", "u_core_regs.cap_index"]
reason = "access set on the ring side before the request rises and held until the acknowledge; the core captures it under an enable from the request synchronizer, and only for a request that it has seen low since its own reset ended, so no access held from before a reset is taken"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ring_rdata"]
to = ["u_ring_node.reply"]
reason = "read value held in the core while the acknowledge is high; the ring node takes it under an enable from the acknowledge synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Stream and ring ports keep their functional budgets in shift mode, where the
# SDC times them at the 10 ns period.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5.0

# Scan ports in functional mode: half the period each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# ECO TARGETS
# Set from the patch before the ECO runs: the patch's 259 cells, a tap buffer on each of the 106 released nets
# that it reads, and half as many again as the patch's cells for repair; four rerouted nets for each new cell,
# since the router moves about as many neighbouring wires as the nets whose pins change; no released cell moved
# or resized.
[[goal]]
figure = "cells_added"
max = 495

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1980
