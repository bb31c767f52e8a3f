# Last setup and hold repair on the extracted routed database
#
# The hold stage splits leaf nets and repairs hold before it routes them, so its
# own session times the split clock nets without their wires. Once routed, the
# registers that moved to a split leaf can miss hold against the neighbours that
# stayed (quad-26: -14.3 ps on scan inputs), and a leaf that moved can add skew to
# a setup path. This stage times every net on its extracted wires, sizes and
# buffers the setup paths and pads the hold paths that miss the margins, and
# routes the changed nets. The clock tree is left as routed.
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}

proc close_figures {when} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts [format "eco_repair.tcl: %s setup %.2f ps, hold %.2f ps" $when \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}
close_figures before
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

eco_start

# Long wires on the failing setup paths
# The resizer cannot rebuffer a net whose wire it knows only from the SPEF
# (RSZ-0075 on quad-26's worst path, whose cells drive 96 um and 58 um of wire
# across the strip at up to 202 ps of slew). Each signal net on a path that
# misses the setup margin, whose driver's slew at SS exceeds CLOSE_BUFFER_SLEW,
# gets a buffer beside its driver that takes the loads farther than
# CLOSE_BUFFER_REACH from it.
set block [ord::get_db_block]
set long_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(CLOSE_SETUP_MARGIN) \
        -group_path_count $::env(CLOSE_BUFFER_PATHS) -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$block findITerm $name]
        if {$inst eq "NULL" || $iterm eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[get_property $pin slew_max] > $::env(CLOSE_BUFFER_SLEW)} {
            dict set long_nets [$net getName] $iterm
        }
    }
}
set reach [ord::microns_to_dbu $::env(CLOSE_BUFFER_REACH)]
set master [[ord::get_db] findMaster $::env(CLOSE_BUFFER_CELL)]
if {$master eq "NULL"} {
    error "eco_repair.tcl: no cell $::env(CLOSE_BUFFER_CELL)"
}
set count 0
dict for {name driver} $long_nets {
    set net [$block findNet $name]
    lassign [[$driver getInst] getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        puts "eco_repair.tcl: $name has no load beyond $::env(CLOSE_BUFFER_REACH) um"
        continue
    }
    set buffer [odb::dbInst_create $block $master close_buffer_$count]
    set far_net [odb::dbNet_create $block close_net_$count]
    incr count
    $far_net setSigType SIGNAL
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $far_net
        }
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco_repair.tcl: $name buffered beside [[$driver getInst] getName] for [llength $far] far loads"
}
global_connect
close_figures "long wires buffered, new wires unrouted:"

# Sizing, buffering and hold padding
# Cells on clock nets are not touched: the resizer leaves the clock network
# alone. Pins are not swapped, since the resizer then times the swapped nets
# without their wires (in the first trial of this stage two swaps read +12.5 ps
# and the rerouted path lost 13.3 ps).
repair_timing -setup -hold -setup_margin $::env(CLOSE_SETUP_MARGIN) -hold_margin $::env(CLOSE_HOLD_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -skip_pin_swap
close_figures "repaired, new wires unrouted:"

# Cells changed
set changed [eco_legalize]
set added 0
set resized 0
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
puts "eco_repair.tcl: $resized cells resized, $added added, $removed removed, [dict size $changed] changed in all"

# Routing of the changed nets and their neighbours'. With nothing changed, the
# fill goes back and the wires stay as routed.
if {[dict size $changed] > 0} {
    foreach pin [regexp -all -inline {\S+} $::env(CLOSE_ACCESS_PINS)] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[$block findInst $name] eq "NULL"} {
            error "eco_repair.tcl: no cell $name for the access pin $pin"
        }
        dict set changed $name 1
    }
    eco_route $changed $::env(CLOSE_NEIGHBOUR_REACH)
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
close_figures "routed and extracted:"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
