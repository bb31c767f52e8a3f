# Transitions at the hardened blocks' input pins, on the routed database
# The block views carry PINS_LIMIT on every input pin. Routing can still leave a
# net into a block over it (quad-10, before the views carried the limit: 13
# partition input pins over 320 ps at SS, up to 656.9 ps), so repair_design runs
# once more on the extracted parasitics.

source flow/load.tcl
source flow/eco_route.tcl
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

eco_start
repair_design -slew_margin $::env(PINS_SLEW_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
set changed [eco_legalize]
puts "eco_pins.tcl: [dict size $changed] cells new, resized or moved"
eco_route $changed $::env(PINS_NEIGHBOUR_REACH)
block_pins_over after
