include = ["signoff/rot_top.limits.toml", "signoff/rot_top.bumps.toml"]
design = "design.json"

# Partition views: the routed ones for a whole run; early runs may take the
# placed ones with -D views=views.
[vars]
views = "final_views"

[files]
synth = "build/rot_top/synth.v"
def = "build/rot_top/final.def"
gds = "build/rot_top/final.gds"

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
reason = "access held on the ring side while the request is high; the core captures it under an enable from the request synchronizer. Release 1.0's core can also take a request that was already high when it left reset, including the ring node's state before its own reset at power-up; release 1.1's ECO and the 1 GHz grade mend it"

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
