# Bzura-SOD lane partition, hardened once and placed four times in the quad
include = "signoff/sod_lane.limits.toml"
design = "designs/sod_lane.json"

[files]
synth = "build/sod_lane/1_synth.v"
odb = "build/sod_lane/final.odb"
gds = "build/sod_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sod_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sod_lane.sdc"]

# Window SRAM
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Port budgets, south edge
[[timing.port]]
name = "adc_sample*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "pi_*"
modes = ["func"]
output_ns = [0.0, 0.465]

# Port budgets, north edge
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.600]

# Every other port, and drivers and loads as at the quad
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset into its two-flop reset synchronizer"
