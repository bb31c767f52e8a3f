# Late registers of the strip's free leaves, onto a nearer leaf
#
# The tree builder clusters by count, so a leaf can hold a group of registers
# far from its buffer. In quad-11, seven registers of lane 2's strip sat 16 um from
# their leaf buffer and 8 um from the next one, and arrived 14 ps after the rest of
# their leaf at every corner, wider than any pad can correct for the leaf as a
# whole. A register that arrives over REHANG_SPREAD after the earliest of
# its leaf moves to the nearest other free leaf of its clock, when that leaf's
# buffer stands nearer. Only the nets whose pins change are routed again.
source flow/load.tcl
source flow/clock_branches.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set block [ord::get_db_block]

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Moves, all decided on the routed parasitics before any edit
set moves {}
foreach root [partition_roots] {
    lassign $root root_name pin clock
    set leaves [dict filter [strip_branches $clock] script {branch pins} { expr {![is_gate $branch]} }]
    dict for {leaf pins} $leaves {
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set own [db_inst [get_cells $leaf]]
        foreach pin $pins arrival $arrivals {
            if {$arrival - $earliest <= $::env(REHANG_SPREAD)} {
                continue
            }
            set register [db_inst [get_cells -of_objects $pin]]
            lassign [$register getLocation] x y
            set best ""
            set best_distance [distance $own $x $y]
            foreach other [dict keys $leaves] {
                if {$other eq $leaf} {
                    continue
                }
                set candidate [db_inst [get_cells $other]]
                set other_distance [distance $candidate $x $y]
                if {$other_distance < $best_distance} {
                    set best $candidate
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} {
                continue
            }
            lappend moves [list [$register findITerm CLK] [[$best findITerm Y] getNet]]
            puts [format "balance_rehang.tcl: %s (%.1f ps, %.1f ps after the leaf's earliest) from %s to %s" \
                [get_full_name $pin] $arrival [expr {$arrival - $earliest}] $leaf [$best getName]]
        }
    }
}
puts "balance_rehang.tcl: [llength $moves] registers move"

# With nothing to move, the database and its parasitics pass through.
if {![llength $moves]} {
    write_db $::env(OUTPUT)
    file copy -force [file rootname $::env(INPUT)].spef [file rootname $::env(OUTPUT)].spef
} else {
    eco_start
    foreach move $moves {
        lassign $move term net
        $term disconnect
        $term connect $net
    }
    eco_route [dict create] $::env(REHANG_NEIGHBOUR_REACH)
}
report_worst_slack -max
report_worst_slack -min
