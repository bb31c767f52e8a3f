# Setup and hold repair of the alarm ECO on its extracted wires
#
# The repair may add buffers, and swap a cell's Vt or size only within its
# footprint, so that no cell of 1.0.1 is moved or removed. It neither removes
# buffers nor swaps pins or clones gates.
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
report_worst_slack -max
report_worst_slack -min

eco_start
repair_timing -setup -setup_margin $::env(ALARM_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION) \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -match_cell_footprint
# Hold is repaired only where it fails, since the resizer also buffers endpoints
# that meet it with a margin of 0.
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(ALARM_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
        -max_utilization $::env(REPAIR_MAX_UTILIZATION)
}
report_worst_slack -max
report_worst_slack -min

# Resized cells of 1.0.1 keep their sites, so only the new buffers are legalized.
set block [ord::get_db_block]
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [lindex [dict get $eco_cells $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend resized $inst
    }
}
set changed [eco_legalize]
foreach inst $resized {
    $inst setPlacementStatus PLACED
}
puts "eco_alarm_repair.tcl: [dict size $changed] cells new or resized, [llength $resized] of them resized"

# Cells of 1.0.1 keep their places
# An SLVT cell's pins are not drawn where its LVT twin's are, so the nets of a
# Vt swap are routed again too (eco-3 left 15 of them open when they kept
# their wires). With no new cell, only the swapped cells' own nets and those of
# the cells that they touch are routed again, which keeps the reroute small.
set reach $::env(ALARM_NEIGHBOUR_REACH)
set added 0
foreach name [dict keys $changed] {
    if {[dict exists $eco_cells $name]} {
        set inst [$block findInst $name]
        if {[lindex [dict get $eco_cells $name] 1] ne [$inst getLocation]} {
            error "eco_alarm_repair.tcl: $name of 1.0.1 moved"
        }
    } else {
        incr added
    }
}
if {$added == 0} {
    set reach 0
}
puts "eco_alarm_repair.tcl: $added new cells, [llength $resized] resized, routed again within $reach um"

# With nothing to change, the fill goes back and the wires stay as routed. The
# router stopped with DRT-1231 at the pins of ALARM_ACCESS_PINS in an earlier run
# of this stage, on nets that no change was near, so their cells' nets and
# neighbours are routed again with the changed cells'.
if {[dict size $changed] > 0} {
    foreach pin [regexp -all -inline {\S+} $::env(ALARM_ACCESS_PINS)] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[$block findInst $name] eq "NULL"} {
            error "eco_alarm_repair.tcl: no cell $name for the access pin $pin"
        }
        dict set changed $name 1
    }
    eco_route $changed $reach
} else {
    filler_placement $::env(ROUTE_FILL_CELLS)
    check_placement -verbose
    global_connect
    write_db $::env(OUTPUT)
    set base [file rootname $::env(OUTPUT)]
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    write_spef $base.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $base.spef
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5
