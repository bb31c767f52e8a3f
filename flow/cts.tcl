# Clock tree, with the SRAM clock pins hung on the register tree
source flow/load.tcl
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Clock wires
# The kit's estimate is 51 ohm/um for every clock wire, while the tree runs on M5 at about 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the macros their own tree and clock them far from the
# registers that feed them, so we take their clock pins off the net and hang each one
# on the register tree once that is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {$name ni $::env(CTS_SRAM_CLOCK_PINS)} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend sram_clocks [list $term [$net getName]]
    }
}
foreach entry $sram_clocks {
    [lindex $entry 0] disconnect
}

# Partition clock pins
# A hardened partition brings its own tree, so its clock pin gets a root buffer of
# its own beside the pin, off the port net. The strip's sinks of that clock are
# balanced to the partition's registers in the skew stage.
set block_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in $::env(CTS_BLOCK_CLOCK_PINS) && [$term getNet] ne "NULL"} {
            lappend block_clocks [list $term [$term getNet]]
        }
    }
}
foreach entry $block_clocks {
    [lindex $entry 0] disconnect
}

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets

# Each SRAM clock pin joins the leaf net whose buffer stands nearest to it, on the
# tree of the net that it came from.
foreach entry $sram_clocks {
    lassign $entry term root_name
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![regexp "^clkbuf_leaf_\\d+_${root_name}(_regs)?\$" [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no leaf buffer of $root_name for [[$term getInst] getName]"
    }
    set leaf_net [[$best findITerm Y] getNet]
    $term connect $leaf_net
    puts "[[$term getInst] getName]/[[$term getMTerm] getName] on [$leaf_net getName]\
        ([format %.1f [ord::dbu_to_microns $best_distance]] um away)"
}

foreach entry $block_clocks {
    lassign $entry term net
    $term connect $net
    set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    lassign [$term getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 1.0}]]
    set buffer [get_full_name [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
        -load_pins [get_pins $pin_name] -location $location \
        -buffer_name partition_clock_ -net_name partition_clock_net_]]
    puts "$pin_name behind $buffer"
}

# Legal placement of the clock buffers
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
write_db $::env(OUTPUT)
