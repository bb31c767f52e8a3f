# Bzura-SOD lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size 22,000 placed instances; ceiling at twice that
cells = 44000

# 3% per rail in total; the partition's share
[limits]
ir_drop_pct = 1.0

# partitions route M1 to M5; supply straps and pins up to M6
[routing]
top_layer = "M5"
top_supply_layer = "M6"

# SRAM power for IR analysis, an estimate
[power]
macro_mw.fakeregfile_128x64 = 3.0

# functional mode, lane clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 64 x 131.76 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8433
