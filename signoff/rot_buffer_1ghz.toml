include = "signoff/rot_buffer_1ghz.limits.toml"
design = "designs/rot_buffer_1ghz.json"

[files]
synth = "build/rot_buffer_1ghz/synth.v"
def = "build/rot_buffer_1ghz/final.def"
gds = "build/rot_buffer_1ghz/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rot_buffer_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rot_buffer_1ghz/shift.sdc"]

# Partition budget: the period is split 40/20/40 between the launching
# partition, the top channel and the capturing partition, and outputs hold
# 40 ps past the mean clock arrival at FF.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [-0.040, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.040, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# The bank latency bench drives the buffer's own ports, so it also judges the
# pool's grant order, the two-bank limit and ownership, which the top-level
# bench sees only through their effect on tiles.
[[extra_bench]]
top = "rot_latency_tb"
files = ["rtl/rot_buffer.v", "rtl/rot_bank_alloc.v", "rtl/rot_write_xbar.v", "rtl/rot_read_xbar.v", "rtl/rot_block_perm.v", "rtl/rot_bank_ram.v", "rtl/rot_clock_gate.v", "macros/fakeram_256x64/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v", "tb/rot_latency_tb.sv"]
plusargs = ["+test=latency"]
