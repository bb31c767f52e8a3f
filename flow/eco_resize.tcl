# Sizing and buffering on the routed database
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)

# Extraction drops the router's patches from the wires, so this session reads
# the SPEF that eco_find.tcl wrote from the same wires, once for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_eco.spef
}

# Slack, worst slew and slew violations
proc report_figures {when} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_count 1
    puts "eco_resize.tcl: [sta::max_slew_violation_count] slew violations $when"
}
report_figures before

# Repair
eco_start
repair_design -slew_margin $::env(RESIZE_SLEW_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -hold -setup_margin $::env(RESIZE_SETUP_MARGIN) -hold_margin $::env(RESIZE_HOLD_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)

# Cells changed
set changed [eco_legalize]
set block [ord::get_db_block]
set resized 0
set added 0
foreach name [dict keys $changed] {
    if {![dict exists $eco_cells $name]} {
        incr added
    } elseif {[lindex [dict get $eco_cells $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $eco_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco_resize.tcl: $resized cells resized, $added added, $removed removed"

# Routing of the changed nets
# The router stopped with DRT-1231 at the pins of RESIZE_ACCESS_PINS before, on
# nets that nothing touched, so their cells' nets and neighbours are routed again
# with the changed cells'.
foreach pin [regexp -all -inline {\S+} $::env(RESIZE_ACCESS_PINS)] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] eq "NULL"} {
        error "eco_resize.tcl: no cell $name for the access pin $pin"
    }
    dict set changed $name 1
}
eco_route $changed $::env(RESIZE_NEIGHBOUR_REACH)
report_figures after
