# Sizing and buffering on the routed database
source flow/load.tcl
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

remove_fillers

# Cells and net pins as routed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

# Layers and capacity
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair
global_route -start_incremental
repair_design -slew_margin $::env(RESIZE_SLEW_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -hold -setup_margin $::env(RESIZE_SETUP_MARGIN) -hold_margin $::env(RESIZE_HOLD_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Cells changed
set resized 0
set added 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[lindex [dict get $routed_cells $name] 0] ne [lindex $cell 0]} {
        incr resized
    } elseif {[dict get $routed_cells $name] eq $cell} {
        continue
    }
    dict set changed_cells $name 1
}
set removed 0
foreach name [dict keys $routed_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco_resize.tcl: $resized cells resized, $added added, $removed removed"

# Wires of the nets whose pins changed or moved
# A new cell can take the access points of its neighbours' pins, and the router then
# stops with DRT-1231 on a net that nothing touched, so the nets of every cell
# within RESIZE_NEIGHBOUR_REACH of a changed one are routed again too, and so are
# those around each pin of RESIZE_ACCESS_PINS, where the router stopped before. Clock
# nets keep their wires unless their own pins changed: in quad-9 the rerouted leaf
# of two registers came back longer, and their clock pins read 60.4 ps at TT against
# signoff's 60 (57.4 ps before the stage).
set access_cells {}
foreach pin [regexp -all -inline {\S+} $::env(RESIZE_ACCESS_PINS)] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] eq "NULL"} {
        error "eco_resize.tcl: no cell $name for the access pin $pin"
    }
    dict set access_cells $name 1
}
proc destroy_wires {reach} {
    global block routed_nets changed_cells access_cells
    set margin [ord::microns_to_dbu $reach]
    set boxes {}
    foreach name [concat [dict keys $changed_cells] [dict keys $access_cells]] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set near {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                dict set near [$inst getName] 1
                break
            }
        }
    }
    set count 0
    set kept 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
        if {[$net getSigType] eq "CLOCK"} {
            if {$changed} {
                odb::dbWire_destroy $wire
                incr count
            } else {
                incr kept
            }
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $near [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
        if {$changed} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco_resize.tcl: $count nets to reroute, with the cells within $reach um of [dict size $changed_cells] changed ones and [dict size $access_cells] access pins; $kept clock nets keep their wires"
}
destroy_wires $::env(RESIZE_NEIGHBOUR_REACH)
set base [file rootname $::env(OUTPUT)]
global_route -end_incremental -congestion_report_file $base.congestion.rpt

# Filler goes in ahead of the router, which then sees the decaps' M1.
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose
global_connect

# Detailed routing of the changed nets
# A DRT-1231 stop names its pin only in the log: that pin joins the access pins and
# the router runs again, at most twice more. Add the pins that it names to
# RESIZE_ACCESS_PINS, so that the next run routes them in its first round.
set_thread_count $::env(DETAIL_THREADS)
for {set round 1} {1} {incr round} {
    set routed [catch {
        detailed_route -output_drc $base.drc.rpt \
            -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -or_seed 1 -verbose 1
    } message]
    if {$routed == 0} {
        break
    }
    if {![string match *DRT-1231* $message] || $round == 3} {
        error $message
    }
    set file [open $::env(OUTPUT).log]
    set log [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "eco_resize.tcl: the router stopped with DRT-1231, and the log names no pin"
    }
    set pin [lindex $pins end]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $access_cells $name]} {
        error "eco_resize.tcl: the router stopped with DRT-1231 on $pin again"
    }
    dict set access_cells $name 1
    puts "eco_resize.tcl: the router stopped with DRT-1231 on $pin, whose nets and neighbours are routed again"
    destroy_wires $::env(RESIZE_NEIGHBOUR_REACH)
}
set violations [detailed_route_num_drvs]
if {$violations != 0} {
    error "eco_resize.tcl: the router left $violations violations"
}
set_thread_count $::env(KIT_THREADS)
check_antennas

# Extraction drops the router's patches from the wires, so the database is
# written before it.
write_db $::env(OUTPUT)

# Timing and slew on extracted parasitics
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
report_figures after
