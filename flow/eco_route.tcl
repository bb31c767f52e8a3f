# Shared steps of the ECO stages on the routed database: the cells and nets as
# routed, legalization of the changed cells, and routing of the changed nets.

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Cells and routed nets before the edits
proc eco_snapshot {} {
    global eco_cells eco_nets eco_rerouted
    set eco_rerouted [dict create]
    set block [ord::get_db_block]
    set eco_cells [dict create]
    foreach inst [$block getInsts] {
        dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set eco_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set eco_nets [$net getName] [eco_net_pins $net]
        }
    }
}

# Start of an ECO on the routed database: fillers out, the state as routed, and
# the global router ready for incremental work
proc eco_start {} {
    remove_fillers
    eco_snapshot
    set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Legalization of the new and resized cells only; returns the cells that are new,
# resized or moved.
proc eco_legalize {} {
    global eco_cells
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_cells $name] && [lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $cell} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Wires of the nets whose pins changed, and of the signal nets of every cell within
# reach of a changed cell, since a new cell can take its neighbours' access points.
# Clock nets keep their wires unless their own pins changed. A net rerouted in an
# earlier round of the same ECO loses its wires again, since a router that stopped
# leaves them half done.
proc eco_destroy_wires {changed reach} {
    global eco_nets eco_rerouted
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $reach]
    set boxes {}
    foreach name [dict keys $changed] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set near [dict create]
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
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set reroute [expr {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [eco_net_pins $net]
            || [dict exists $eco_rerouted $name]}]
        if {!$reroute && [$net getSigType] ne "CLOCK"} {
            foreach iterm [$net getITerms] {
                if {[dict exists $near [[$iterm getInst] getName]]} {
                    set reroute 1
                    break
                }
            }
        }
        if {$reroute} {
            odb::dbWire_destroy $wire
            dict set eco_rerouted $name 1
            incr count
        }
    }
    puts "eco_route.tcl: $count nets to reroute around [dict size $changed] changed cells"
    return $near
}

# Global and detailed routing of the nets without wires, then the database and its
# SPEF. A DRT-1231 stop names its pin only in the log: the nets of that pin's cell
# and its neighbours are routed again, at most twice more.
proc eco_route {changed reach} {
    set base [file rootname $::env(OUTPUT)]
    eco_destroy_wires $changed $reach
    global_route -end_incremental -congestion_report_file $base.congestion.rpt
    filler_placement $::env(ROUTE_FILL_CELLS)
    check_placement -verbose
    global_connect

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
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} {
            error "eco_route.tcl: the router stopped with DRT-1231, and the log names no pin"
        }
        set pin [lindex $pins end]
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $changed $name]} {
            error "eco_route.tcl: the router stopped with DRT-1231 on $pin again"
        }
        puts "eco_route.tcl: the router stopped with DRT-1231 on $pin, whose nets and neighbours are routed again"
        dict set changed $name 1
        eco_destroy_wires $changed $reach
    }
    set violations [detailed_route_num_drvs]
    if {$violations != 0} {
        error "eco_route.tcl: the router left $violations violations"
    }
    set_thread_count $::env(KIT_THREADS)
    check_antennas

    # Extraction drops the router's patches from the wires, so the database is
    # written before it.
    write_db $::env(OUTPUT)
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    write_spef $base.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $base.spef
    }
}
