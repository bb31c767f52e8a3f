# Transitions at the hardened blocks' input pins, on the routed database
# A block's Liberty view gives its input pins no transition limit, so neither the
# level's repair nor signoff's electrical check limits the nets into them. On
# quad-10's final SPEF at SS, 13 partition input pins saw over 320 ps (656.9 ps at
# u_lane3/scan_in[6]), and flat timing read the edge inside the partition. This
# session reads the block views with PINS_LIMIT as their default_max_transition,
# runs repair_design, which then buffers only the nets that break a limit, and
# routes again the nets that changed and those of their neighbours.

# Block views with a transition limit, for this session only
set views [file rootname $::env(OUTPUT)].views
file mkdir $views
foreach variable {KIT_BLOCK_SLOW_LIBS KIT_BLOCK_FAST_LIBS} {
    set patched {}
    foreach lib $::env($variable) {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regsub {(library\s*\([^)]*\)\s*\{\n)} $text \
                "\\1  default_max_transition : $::env(PINS_LIMIT);\n" text]} {
            error "eco_pins.tcl: $lib has no library group"
        }
        set copy $views/[file tail $lib]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        lappend patched $copy
    }
    set ::env($variable) $patched
}

source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}

# Block input pins over the limit, before
set block [ord::get_db_block]
set block_masters [lmap lef $::env(KIT_BLOCK_LEFS) { file rootname [file tail $lef] }]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend blocks [$inst getName]
    }
}
if {![llength $blocks]} {
    error "eco_pins.tcl: the level places no hardened block"
}
proc block_pins_over {when} {
    set over 0
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells $::blocks] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::env(PINS_LIMIT)} {
            incr over
        }
    }
    puts [format "eco_pins.tcl: %d block input pins over %s ps %s, worst %.1f ps" \
        $over $::env(PINS_LIMIT) $when $worst]
    report_worst_slack -max
    report_worst_slack -min
    puts "eco_pins.tcl: [sta::max_slew_violation_count] slew violations $when"
}
block_pins_over before

remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(PINS_SLEW_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)

# Legalization of the new and resized cells only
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
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $cell} {
        dict set changed $name 1
    }
}
puts "eco_pins.tcl: [dict size $changed] cells new, resized or moved"

# Wires of the changed nets and of every cell's within PINS_NEIGHBOUR_REACH; clock
# nets keep theirs unless their own pins changed
set margin [ord::microns_to_dbu $::env(PINS_NEIGHBOUR_REACH)]
set near {}
foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$other xMax] >= $x0 && [$other xMin] <= $x1
                && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
            dict set near [$inst getName] 1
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
    set reroute [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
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
        incr count
    }
}
puts "eco_pins.tcl: $count nets to reroute"
set base [file rootname $::env(OUTPUT)]
global_route -end_incremental -congestion_report_file $base.congestion.rpt
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose
global_connect

set_thread_count $::env(DETAIL_THREADS)
detailed_route -output_drc $base.drc.rpt \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations != 0} {
    error "eco_pins.tcl: the router left $violations violations"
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
block_pins_over after
