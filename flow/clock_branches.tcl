# Branches of a clock tree, by STA names, which escape the brackets of generate blocks

proc db_inst {cell} {
    return [sta::sta_to_db_inst $cell]
}

proc master_of {name} {
    return [[[db_inst [get_cells $name]] getMaster] getName]
}

# Driver cell of the net on a pin, or "" at a port
proc driver_of {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $drivers]]
}

proc is_gate {name} {
    return [string match ICG* [master_of $name]]
}

# A gated register's branch is its clock gate, a free register's branch is the
# buffer that drives its clock pin.
proc branch_of {clock_pin} {
    set leaf [driver_of $clock_pin]
    if {$leaf eq ""} {
        return ""
    }
    set cell $leaf
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[is_gate $cell]} {
            return $cell
        }
        set input [get_pins -quiet $cell/A]
        if {[llength $input] != 1} {
            break
        }
        set cell [driver_of $input]
        if {$cell eq "" || [string match strip_root_* $cell]} {
            break
        }
    }
    return $leaf
}

proc branch_input {branch} {
    return [expr {[is_gate $branch] ? "$branch/CLK" : "$branch/A"}]
}

# Strip registers of the clock behind each partition root buffer, by branch
proc strip_branches {clock} {
    set branches [dict create]
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        if {[[[db_inst [$clock_pin instance]] getMaster] isBlock]} {
            continue
        }
        if {$clock ni [lmap found [get_property $clock_pin clocks] { get_name $found }]} {
            continue
        }
        set branch [branch_of $clock_pin]
        if {$branch eq ""} {
            error "clock_branches.tcl: no driver on [get_full_name $clock_pin]"
        }
        dict lappend branches $branch $clock_pin
    }
    return $branches
}

# Partition root buffers, with the partition clock pin and the clock of each
proc partition_roots {} {
    set roots {}
    foreach root [get_cells partition_clock_*] {
        set root_name [get_full_name $root]
        set pin [get_pins -of_objects [get_nets -of_objects [get_pins $root_name/Y]] -filter "direction == input"]
        lappend roots [list $root_name $pin [get_name [lindex [get_property $pin clocks] 0]]]
    }
    if {![llength $roots]} {
        error "clock_branches.tcl: no partition root buffer"
    }
    return $roots
}
