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
# side. The leaf buffer moves to the first group's centre, and each other group
# gets a copy of it at its own centre, driven from the leaf buffer's input net, so
# that every group stays at the leaf's depth in the tree. (A buffer after the leaf
# for each group, as in quad-9, put one group of the stream arbiter's registers one
# stage deeper, 65.9 ps after core_clk's mean against signoff's 50.) Leaves that
# feed a held buffer (the schedule's and the SRAMs') are left as they are.
proc span {group axis} {
    set values [lmap place $group { lindex $place $axis }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {$::env(LEAF_SPLIT_SLEW) ne ""} {
    set block [ord::get_db_block]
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

        set leaf [sta::sta_to_db_inst $buffer]
        set master [$leaf getMaster]
        set input_net [[$leaf findITerm A] getNet]
        set output_net [[$leaf findITerm Y] getNet]
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach place $group {
                set sum_x [expr {$sum_x + [lindex $place 1]}]
                set sum_y [expr {$sum_y + [lindex $place 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                set copy $leaf
            } else {
                set copy [odb::dbInst_create $block $master [$leaf getName]_split_$index]
                set group_net [odb::dbNet_create $block [$output_net getName]_split_$index]
                $group_net setSigType CLOCK
                [$copy findITerm A] connect $input_net
                [$copy findITerm Y] connect $group_net
                foreach place $group {
                    set iterm [sta::sta_to_db_pin [get_pins [lindex $place 0]]]
                    $iterm disconnect
                    $iterm connect $group_net
                }
            }
            $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $copy setPlacementStatus PLACED
            incr index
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
