# Strip lane-clock arrivals at one corner, for the balance stage
#
# Writes what balance_plan.py needs from one corner: the partition's mean register
# arrival behind each partition clock pin, and the arrivals of the strip's
# registers of that clock, grouped by the branch that a pad or a resize would
# move. Each candidate size is tried by swapping the master and swapped back, on
# the routed parasitics, so no cell moves in this session.
set corner $::env(BALANCE_CORNER)
set corners [list $corner]
source flow/load.tcl
source flow/clock_branches.tcl
source flow/balance_apply.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef -corner $corner [file rootname $::env(INPUT)].spef

# Plans of earlier rounds, applied before the measurement. Their new nets have no
# parasitics, which leaves out the few microns of wire beside each pad.
foreach plan $::env(BALANCE_APPLY) {
    apply_plan $plan $::env(BALANCE_PAD_BUFFER)
}
set block [ord::get_db_block]
set db [ord::get_db]
set out [open $::env(BALANCE_TABLE) w]
set means [open [file rootname $::env(BALANCE_TABLE)].means w]

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Scheduled buffers are marked dont_touch, which also bars a swap.
proc swap {name master} {
    set inst [db_inst [get_cells $name]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $master]
    $inst setDoNotTouch $kept
}

# Mean register arrival of the partition from its view's table, at the transition on its pin
proc read_table {path} {
    set table {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> transition mean]} {
            error "balance_corner.tcl: unparsed line in $path: $line"
        }
        lappend table $transition $mean
    }
    close $file
    if {[llength $table] < 4} {
        error "balance_corner.tcl: $path holds fewer than two transitions"
    }
    return $table
}
set table [read_table $::env(BALANCE_BLOCK_ARRIVAL)_$corner.arrival]

proc partition_target {pin} {
    set slew [get_property $pin slew_max]
    foreach {low low_mean} [lrange $::table 0 end-2] {high high_mean} [lrange $::table 2 end] {
        if {$slew >= $low && $slew <= $high} {
            set inner [expr {$low_mean + ($slew - $low) / ($high - $low) * ($high_mean - $low_mean)}]
            return [expr {[arrival $pin] + $inner}]
        }
    }
    error "balance_corner.tcl: the transition at [get_full_name $pin] ([format %.1f $slew] ps) is outside the partition's table"
}

proc mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc span {pins} {
    set arrivals [lmap pin $pins { arrival $pin }]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Delay of a pad, from the balance buffers already in the tree
set pads {}
foreach cell [get_cells -quiet balance_delay_*] {
    set name [get_full_name $cell]
    if {[master_of $name] eq $::env(BALANCE_PAD_BUFFER)} {
        lappend pads [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
    }
}
if {![llength $pads]} {
    error "balance_corner.tcl: no $::env(BALANCE_PAD_BUFFER) among the balance buffers to time a pad by"
}
set pads [lsort -real $pads]
puts $out [format "pad\t%.2f" [lindex $pads [expr {[llength $pads] / 2}]]]

foreach root [partition_roots] {
    lassign $root root_name pin clock

    # Partition target for its root buffer's allowed sizes and the one that it has
    set current [master_of $root_name]
    puts $out "master\t$root_name\t$current"
    set masters $::env(BALANCE_PARTITION_MASTERS)
    if {$current ni $masters} {
        lappend masters $current
    }
    foreach master $masters {
        swap $root_name $master
        puts $out [format "target\t%s\t%s\t%s\t%.2f" $clock $root_name $master [partition_target $pin]]
    }
    swap $root_name $current

    set branches [strip_branches $clock]
    set all_pins [concat {*}[dict values $branches]]

    # The strip's root buffer moves every branch: its sizes as a mean shift
    set strip_root strip_root_$clock
    set current [master_of $strip_root]
    puts $out "master\t$strip_root\t$current"
    set before [mean $all_pins]
    foreach master $::env(BALANCE_ROOT_MASTERS) {
        swap $strip_root $master
        puts $out [format "root\t%s\t%s\t%s\t%.2f" $clock $strip_root $master [expr {[mean $all_pins] - $before}]]
    }
    swap $strip_root $current

    # Each branch at each of its sizes
    dict for {branch pins} $branches {
        set current [master_of $branch]
        puts $out "master\t$branch\t$current"
        set masters [expr {[is_gate $branch] ? $::env(BALANCE_GATE_MASTERS) : $::env(BALANCE_LEAF_MASTERS)}]
        if {$current ni $masters} {
            set masters [list $current]
        }
        foreach master $masters {
            swap $branch $master
            lassign [span $pins] low high
            puts $out [format "branch\t%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f" $clock $branch [branch_input $branch] \
                $master [llength $pins] $low $high]
        }
        swap $branch $current
    }
    lassign [span $all_pins] low high
    puts $means [format "%s\t%d\t%.2f\t%.2f" $clock [llength $all_pins] [mean $all_pins] [partition_target $pin]]
    puts [format "balance_corner.tcl: %s %s, %d strip registers in %d branches, %.1f to %.1f ps, partition %.1f ps" \
        $corner $clock [llength $all_pins] [dict size $branches] $low $high [partition_target $pin]]
}
close $out
close $means
