# sod_lane partition settings, by stage

# Synthesis
sod_lane_SYNTH_TOP = sod_lane
# Empty takes the RTL's default, which the quad's instances use as well.
sod_lane_SYNTH_TAPS =
sod_lane_SYNTH_BLACKBOXES =
sod_lane_SYNTH_RTL = $(filter-out $(patsubst %,rtl/%.sv,$(QUAD_MODULES)),$(wildcard rtl/*.sv))

# Floorplan
# The width is fixed by the lane pitch. While the RTL still moves, an empty height
# is derived from the netlist at the starting utilization, in whole row pairs.
# The figure is written in here at RTL freeze.
sod_lane_FLOORPLAN_SCRIPT = flow/lane_floorplan.py
sod_lane_FLOORPLAN_WIDTH = 64.0
sod_lane_FLOORPLAN_HEIGHT =
sod_lane_FLOORPLAN_MARGIN = 1.08
sod_lane_FLOORPLAN_SRAM_SOUTH = 0.40
sod_lane_FLOORPLAN_UTILIZATION = 0.54

# Taps and power grid
sod_lane_GRID_SCRIPT = flow/lane_grid.tcl

# Scan
sod_lane_SCAN_DOMAINS = lane_clk=0:8

# Timing
sod_lane_TIMING_SDC = constraints/sod_lane.sdc

# Reports
sod_lane_REPORT_ROUTING_LAYERS = M2-M5
sod_lane_IMAGE_CONTAINERS = u_back
# label:from:through:to, - for none
sod_lane_REPORT_WATCH = forward_acs:alpha[*]_reg:-:alpha[*]_reg \
    window_sram_read:-:u_back.u_window_sram.u_ram/rdata_out[*]:-

# Abstract for the quad
sod_lane_ABSTRACT_TOP = sod_lane
sod_lane_ABSTRACT_BLOCKED_LAYERS = M1 M2 M3 M4 M5
# Transitions at the clock pin for which the mean register arrival is written (ps)
sod_lane_ABSTRACT_PIN_TRANSITIONS = 0 10 20 30 40 60 80

# Routing
# The partition routes M1 to M5, and its tree stays on M4 and M5.
sod_lane_ROUTE_SIGNAL_LAYERS = M2-M5
sod_lane_ROUTE_CLOCK_LAYERS = M4-M5
sod_lane_ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.25 M5 0.25

# ECO
# The Vt swap is the partition's last ECO.
sod_lane_LAST_ECO = 5_3_eco.odb

# Stream-out
sod_lane_GDS_TOP = sod_lane
sod_lane_GDS_BLOCKS =
