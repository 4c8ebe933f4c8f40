include = "signoff/rot_lane_1ghz.limits.toml"
design = "designs/rot_lane_1ghz.json"

[files]
synth = "build/rot_lane_1ghz/synth.v"
def = "build/rot_lane_1ghz/final.def"
gds = "build/rot_lane_1ghz/final.gds"

[[macro]]
name = "sram_1r1w_128x64"
lef = "macros/sram_1r1w_128x64/sram_1r1w_128x64.lef"
lib = { typical = "macros/sram_1r1w_128x64/sram_1r1w_128x64.lib" }
model = ["macros/sram_1r1w_128x64/sram_1r1w_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rot_lane_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rot_lane_1ghz/shift.sdc"]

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
