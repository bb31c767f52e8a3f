# Repair and detailed placement
source flow/load.tcl
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Slew, capacitance and fanout
# Both modes hold the scan enable and test mode by case analysis, so the timer
# sees no load on them. We lift that for this repair, so that the scan enable's
# 3,300 loads get a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(TIMING_SDC)
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Legal placement before setup repair
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)

# Legal placement again
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
