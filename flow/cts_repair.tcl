# Setup and hold repair on propagated clocks
source flow/load.tcl
set_dont_use $::env(PLACE_DONT_USE)

# The SDC is read with the tree built, so that port delays count from the
# registers' mean clock arrival and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Setup, then hold
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)

# Legal placement again
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUTPUT)
