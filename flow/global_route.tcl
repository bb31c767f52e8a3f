# Global routing, then repair on routed parasitics
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)

# Layers and capacity
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file [file rootname $::env(OUTPUT)].congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -congestion_report_file [file rootname $::env(OUTPUT)].congestion_repair.rpt

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to act on. We still run the check for the record.
check_antennas

# Filler in every gap left in the rows, of the Vt of its neighbours. It goes in
# before detailed routing, which then sees the decaps' M1 and routes around it.
# Put in after routing, it left thousands of shorts and spacing faults at the
# cells' pins.
filler_placement $::env(ROUTE_FILL_CELLS)

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUTPUT)
