# Bzura-SOD quad, the top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 12,000 placed instances at the top; ceiling at twice that
cells = 24000

# 3% per rail in total; the top's share
[limits]
ir_drop_pct = 2.0

# the top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, an estimate
[power]
macro_mw.fakeregfile_128x64 = 3.0

# functional mode: register clock, core clock divided by two
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# functional mode: lane clocks and core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# ADC samples, south edge, lane clock
[[timing.port]]
name = "lane*_adc_*"
modes = ["func"]
input_ns = [0.0, 0.350]

# phase code and strobe, south edge, lane clock
[[timing.port]]
name = "lane*_pi_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# LLR stream, north edge, core clock
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4-Lite register port, north edge, register clock
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# every other port in the functional mode, and drivers and loads of all
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan shift: every port against its chain's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained four-lane workload: LLR symbols delivered per lane-clock cycle, lowest lane
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 0.99

# outline at RTL freeze: 290 x 176.04 um, four partitions in a row with 8 um channels and the north strip
[[goal]]
figure = "die_area_um2"
max = 51052
