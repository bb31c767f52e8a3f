# Setup and hold repair on propagated clocks
source flow/load.tcl
set_dont_use $::env(PLACE_DONT_USE)

# The SDC is read with the tree built, so that port delays count from the
# registers' mean clock arrival and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Clock leaves
# The tree builder gives a leaf net no slew limit, and at the quad a leaf along the
# north edge spread its sinks over 100 um, which gave 85 ps at TT against
# signoff's 60. A leaf whose sinks see more than LEAF_SPLIT_SLEW at SS is cut
# into groups no wider than LEAF_SPLIT_SPAN, halving the widest along its longer
# side, and each group gets a buffer of its own at its centre. Leaves that feed a
# held buffer (the schedule's and the SRAMs') are left as they are.
proc span {group axis} {
    set values [lmap place $group { lindex $place $axis }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {$::env(LEAF_SPLIT_SLEW) ne ""} {
    set limit [ord::microns_to_dbu $::env(LEAF_SPLIT_SPAN)]
    set split 0
    foreach buffer [get_cells -quiet clkbuf_leaf_*] {
        set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set worst 0.0
        set places {}
        set held 0
        foreach load $loads {
            if {[[sta::sta_to_db_inst [$load instance]] isDoNotTouch]} {
                set held 1
            }
            set worst [expr {max($worst, [get_property $load slew_max])}]
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            lappend places [list [get_full_name $load] $x $y]
        }
        if {$held || $worst <= $::env(LEAF_SPLIT_SLEW) || [llength $loads] < 2} {
            continue
        }

        # Halve the widest group until every group is narrow enough
        set groups [list $places]
        while {1} {
            set widest -1
            set widest_span $limit
            set widest_axis 1
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set group [lindex $groups $index]
                if {[llength $group] < 2} {
                    continue
                }
                foreach axis {1 2} {
                    if {[span $group $axis] > $widest_span} {
                        set widest $index
                        set widest_span [span $group $axis]
                        set widest_axis $axis
                    }
                }
            }
            if {$widest < 0} {
                break
            }
            set group [lsort -integer -index $widest_axis [lindex $groups $widest]]
            set middle [expr {[llength $group] / 2}]
            set groups [lreplace $groups $widest $widest \
                [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]]
        }
        if {[llength $groups] < 2} {
            continue
        }

        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach place $group {
                set sum_x [expr {$sum_x + [lindex $place 1]}]
                set sum_y [expr {$sum_y + [lindex $place 2]}]
            }
            set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
            insert_buffer -buffer_cell $::env(LEAF_SPLIT_BUFFER) -net $net \
                -load_pins [get_pins [lmap place $group { lindex $place 0 }]] -location $location \
                -buffer_name clock_split_ -net_name clock_split_net_
        }
        puts [format "cts_repair.tcl: %s (%.1f ps at SS, %d sinks) split in %d groups" \
            [get_full_name $buffer] $worst [llength $places] [llength $groups]]
        incr split
    }
    puts "cts_repair.tcl: $split clock leaves split"
    estimate_parasitics -placement
}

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
