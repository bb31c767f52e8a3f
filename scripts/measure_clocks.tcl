#!/bin/sh
# Insertion delay and skew of every clock of a level, each corner in a session of its own
# The shell runs the next line, and Tcl reads it as part of this comment \
exec tclsh "$0" "$@"

source [file join [file dirname [file normalize [info script]]] measure_common.tcl]
source $measure_root/flow/liberty_tree.tcl

set corners {slow typical fast}

# Limits (ps)
set insertion_limit 350
set lane_insertion_limit 595
set partition_skew_limit 80
set hierarchy_skew_limit 100

# Build target of the strip's balance to the partition's mean. It is reported and
# not judged, since insertion, skew and flat timing measure what it protects.
set balance_target 15

# Scheduled offsets are delay buffers with this name prefix, and the hardened
# partition is placed as instances of this master.
set offset_prefix skew_offset
set partition_master sod_lane

proc say {text} {
    puts "measure_clocks: $text"
}

proc ps {value} {
    format %.1f $value
}

# Arguments and inputs
if {![info exists ::env(MEASURE_CORNER)]} {
    set usage "usage: measure_clocks.tcl \[-lane LANE_FIGURES -lane-arrival LANE_VIEW\] \[-figures FILE\] LEVEL ODB SDC \[SPEF | SLOW.spef TYPICAL.spef FAST.spef\]"
    set options [dict create -lane "" -lane-arrival "" -figures ""]
    set positional {}
    for {set i 0} {$i < [llength $argv]} {incr i} {
        set word [lindex $argv $i]
        if {[dict exists $options $word] && $i + 1 < [llength $argv]} {
            dict set options $word [lindex $argv [incr i]]
        } elseif {[string match -* $word]} {
            puts stderr $usage
            exit 2
        } else {
            lappend positional $word
        }
    }
    if {[llength $positional] ni {3 4 6}} {
        puts stderr $usage
        exit 2
    }
    lassign $positional level odb sdc
    set spefs [lrange $positional 3 end]
    set lane [dict get $options -lane]
    set lane_arrival [dict get $options -lane-arrival]
    if {($lane eq "") != ($lane_arrival eq "")} {
        puts stderr $usage
        exit 2
    }
    set arrival_tables {}
    if {$lane_arrival ne ""} {
        set arrival_tables [lmap corner $corners { string cat ${lane_arrival}_$corner.arrival }]
        lappend arrival_tables {*}[lmap corner $corners { string cat ${lane_arrival}_$corner.lib }]
    }
    set figures_path [dict get $options -figures]
    if {$figures_path eq ""} {
        set figures_path $measure_root/build/measure/$level/clocks.txt
    }
    if {[catch {measure_require $odb $sdc {*}$spefs {*}$lane {*}$arrival_tables} message]} {
        say "FAIL can't measure: $message"
        exit 2
    }
    # One SPEF file serves every corner, as the kit has one set of RC rules.
    if {[llength $spefs] < 2} {
        set spefs [lrepeat [llength $corners] [lindex $spefs 0]]
    }

    # One session a corner, on one thread each, so the three together keep within four
    set jobs {}
    foreach corner $corners spef $spefs {
        set table [expr {$lane_arrival eq "" ? "" : "${lane_arrival}_$corner.arrival"}]
        set job [dict create corner $corner level $level odb [file normalize $odb] sdc [file normalize $sdc] \
            spef [expr {$spef eq "" ? "" : [file normalize $spef]}] \
            lane [expr {$lane eq "" ? "" : [file normalize $lane]}] \
            arrival_table [expr {$table eq "" ? "" : [file normalize $table]}] \
            lane_view [expr {$lane_arrival eq "" ? "" : [file normalize ${lane_arrival}_$corner.lib]}] \
            fragment $figures_path.$corner]
        lappend jobs $corner $job [file rootname $figures_path]_$corner.log $figures_path.$corner
    }
    set command [list openroad -no_init -no_splash -exit -threads 1 [file normalize [info script]]]
    lassign [measure_sessions measure_clocks $command MEASURE_CORNER $jobs] status figures
    # When a session could not measure we write no figures at all, so that nobody
    # takes a part of them for the whole.
    file delete -force $figures_path
    if {$status >= 2} {
        exit $status
    }
    measure_write_figures $figures_path $figures
    say "figures in $figures_path"
    if {$status == 0} {
        say "PASS $level $odb"
    }
    exit $status
}

# One corner's session
set inputs $::env(MEASURE_CORNER)
set corner [dict get $inputs corner]
set level [dict get $inputs level]
set figures [dict create]
set failures {}

proc check {value limit text} {
    upvar failures failures
    if {$value > $limit} {
        lappend failures "$text [ps $value] ps, limit $limit"
    }
}

# Mean register arrival of the partition by the transition at its clock pin, from its view
proc read_arrival_table {path} {
    set table {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> transition mean]} {
            close $channel
            error "unparsed line in $path: $line"
        }
        lappend table $transition $mean
    }
    close $channel
    if {[llength $table] < 4} {
        error "$path holds fewer than two transitions"
    }
    return $table
}

proc arrival_at {table slew} {
    foreach {low low_mean} [lrange $table 0 end-2] {high high_mean} [lrange $table 2 end] {
        if {$slew >= $low && $slew <= $high} {
            return [expr {$low_mean + ($slew - $low) / ($high - $low) * ($high_mean - $low_mean)}]
        }
    }
    error "a transition of [ps $slew] ps at the partition pin is outside its view's table"
}

# Clock arrival of the source's rising edge at a pin, and the part of it spent in scheduled offsets, in ps
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path eq "NULL"} {
            continue
        }
        set root [$path start_path]
        if {[$root edge] ne "^"} {
            continue
        }
        set latency [sta::time_sta_ui [expr {[$path arrival] - [$root arrival]}]]

        # The path runs from the sink back to the clock port. We follow the
        # transition through every cell and take each offset buffer's own delay.
        set offset 0.0
        set pins [$path pins]
        set edge $transition
        for {set i 1} {$i + 1 < [llength $pins]} {incr i 2} {
            set output [lindex $pins $i]
            set input [lindex $pins [expr {$i + 1}]]
            set cell [$output instance]
            set before $edge
            if {[[$cell liberty_cell] is_inverter]} {
                set before [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            if {[regexp "(^|/)$::offset_prefix" [get_full_name $cell]]} {
                set offset [expr {$offset + [get_property $output arrival_max_$edge] \
                    - [get_property $input arrival_max_$before]}]
            }
            set edge $before
        }
        return [list [get_full_name [$root pin]] $latency $offset]
    }
    error "no clock reaches [get_full_name $pin]"
}

# Arrivals from the clock pin at a sink, for the views' clock-tree arcs: the latest in
# the late analysis and the earliest in the early one, by source edge, in ps. A
# partition's registers count through its view's arcs at the transition that its pin sees.
proc tree_arrivals {pin partition_arcs} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    set port ""
    foreach pin_edge {rise fall} {
        foreach analysis {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $pin_edge $analysis]
            if {$path eq "NULL"} {
                continue
            }
            set root [$path start_path]
            set port [get_full_name [$root pin]]
            set source_edge [expr {[$root edge] eq "^" ? "rise" : "fall"}]
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [$root arrival]}]]
            if {[llength $partition_arcs]} {
                set inner [lindex [split [get_full_name $pin] /] end]
                if {![dict exists $partition_arcs $inner $analysis $pin_edge]} {
                    error "the partition's view gives $inner no $analysis clock-tree arc"
                }
                set slew [get_property $pin slew_${analysis}_$pin_edge]
                set arrival [expr {$arrival + [tree_arc_at [dict get $partition_arcs $inner $analysis $pin_edge] $slew]}]
            }
            set key [list $analysis $source_edge]
            if {![dict exists $found $key]
                    || ($analysis eq "max" && $arrival > [dict get $found $key])
                    || ($analysis eq "min" && $arrival < [dict get $found $key])} {
                dict set found $key $arrival
            }
        }
    }
    return [list $port $found]
}

if {[catch {
    measure_settings $level {CTS ABSTRACT}
    set ::env(KIT_THREADS) 1
    set corners [list $corner]
    set ::env(INPUT) [dict get $inputs odb]
    source $measure_root/flow/load.tcl

    # Parasitics
    if {[dict get $inputs spef] ne ""} {
        read_spef [dict get $inputs spef]
        dict set figures parasitics_$corner spef
    } else {
        if {[info exists ::env(CTS_WIRE_LAYER)] && $::env(CTS_WIRE_LAYER) ne ""} {
            set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        }
        estimate_parasitics -placement
        dict set figures parasitics_$corner placement_estimate
    }

    # Functional constraints with the tree built
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    # The port drivers are held back until the clock-tree figures are measured, which
    # count from each clock pin at a given transition, as the views' arcs do.
    set held_drivers {}
    rename set_driving_cell set_driving_cell_held
    proc set_driving_cell {args} {
        lappend ::held_drivers $args
    }
    read_sdc [dict get $inputs sdc]
    rename set_driving_cell {}
    rename set_driving_cell_held set_driving_cell
    sta::find_timing 1

    # Clock ports
    set clock_of_port [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_port [get_full_name $source] [get_name $clock]
        }
    }
    if {![dict size $clock_of_port]} {
        error "the constraints define no clock with a source"
    }

    # Sinks: register clock pins, and the clock pins of macros and partitions
    set block [ord::get_db_block]
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set kinds [$master getName] [expr {[$master getName] eq $partition_master ? "partition" : "macro"}]
        }
    }
    set sinks [all_registers -clock_pins]
    dict for {master kind} $kinds {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend sinks $pin
            }
        }
    }

    # Clock-tree figures at each transition at the clock pins, then the drivers
    set partition_arcs {}
    if {[dict get $inputs lane_view] ne ""} {
        set partition_arcs [read_tree_arcs [dict get $inputs lane_view]]
    }
    set tree_sinks {}
    set tree_seen [dict create]
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {![dict exists $tree_seen $name]} {
            dict set tree_seen $name 1
            set master [get_property [$pin instance] ref_name]
            set partition [expr {[dict exists $kinds $master] && [dict get $kinds $master] eq "partition"}]
            if {$partition && ![llength $partition_arcs]} {
                error "the partition pin $name needs its view's clock-tree arcs (-lane-arrival)"
            }
            lappend tree_sinks $pin [expr {$partition ? $partition_arcs : {}}]
        }
    }
    set clock_ports [get_ports [dict keys $clock_of_port]]
    set tree [dict create]
    foreach transition $::env(ABSTRACT_TREE_TRANSITIONS) {
        set_input_transition $transition $clock_ports
        sta::find_timing 1
        set extremes [dict create]
        foreach {pin arcs} $tree_sinks {
            lassign [tree_arrivals $pin $arcs] port found
            dict for {key arrival} $found {
                set slot [list $port {*}$key]
                lassign $key analysis
                if {![dict exists $extremes $slot]
                        || ($analysis eq "max" && $arrival > [dict get $extremes $slot])
                        || ($analysis eq "min" && $arrival < [dict get $extremes $slot])} {
                    dict set extremes $slot $arrival
                }
            }
        }
        dict for {slot arrival} $extremes {
            dict lappend tree $slot [format %.2f $arrival]
        }
    }
    dict set figures tree_transitions_ps_$corner [join $::env(ABSTRACT_TREE_TRANSITIONS) ,]
    dict for {port clock} $clock_of_port {
        foreach analysis {max min} {
            foreach edge {rise fall} {
                set slot [list $port $analysis $edge]
                if {![dict exists $tree $slot] || [llength [dict get $tree $slot]] != [llength $::env(ABSTRACT_TREE_TRANSITIONS)]} {
                    error "$clock reaches no sink on its $edge edge in the $analysis analysis"
                }
                dict set figures ${clock}_tree_${analysis}_${edge}_ps_$corner [join [dict get $tree $slot] ,]
            }
        }
        say [format "%-7s %-10s from the pin, rise, at %s ps: earliest %s ps, latest %s ps" $corner $clock \
            [lindex $::env(ABSTRACT_TREE_TRANSITIONS) 0] [lindex [dict get $tree [list $port min rise]] 0] \
            [lindex [dict get $tree [list $port max rise]] 0]]
    }
    foreach arguments $held_drivers {
        set_driving_cell {*}$arguments
    }
    sta::find_timing 1

    # Arrival at each sink, by clock
    set measured [dict create]
    set seen [dict create]
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[llength [get_property $pin clocks]] > 1} {
            error "$name is reached by more than one clock"
        }
        set master [get_property [$pin instance] ref_name]
        set kind [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : "register"}]
        lassign [arrival $pin] port latency offset
        if {![dict exists $clock_of_port $port]} {
            error "$name is clocked from $port, which is no clock source"
        }
        dict lappend measured [dict get $clock_of_port $port] [list $name $kind $latency $offset]
    }
    if {![dict size $measured]} {
        error "no clock reaches a sink"
    }

    # Each clock on its own, offsets included and taken out
    set partition_clocks {}
    set other_clocks {}
    foreach clock [lsort [dict keys $measured]] {
        set entries [dict get $measured $clock]
        set local [lsearch -all -inline -not -index 1 $entries partition]
        set partitions [lsearch -all -inline -index 1 $entries partition]
        if {![llength $local]} {
            error "$clock reaches no sink but partition clock pins"
        }
        set with [lsort -real -index 2 $local]
        set without [lsort -real -index end [lmap entry $local {
            list {*}$entry [expr {[lindex $entry 2] - [lindex $entry 3]}]
        }]]
        set registers {}
        set offsets 0
        foreach entry $local {
            lassign $entry name kind latency offset
            if {$kind eq "register"} {
                lappend registers $latency
            }
            if {$offset != 0.0} {
                incr offsets
            }
        }
        set stats [dict create \
            sinks [llength $local] \
            insertion_max [lindex $with end 2] insertion_min [lindex $with 0 2] \
            unscheduled_max [lindex $without end end] unscheduled_min [lindex $without 0 end]]
        if {[llength $registers]} {
            dict set stats register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        }
        dict set stats skew [expr {[dict get $stats unscheduled_max] - [dict get $stats unscheduled_min]}]
        dict set stats scheduled_skew [expr {[dict get $stats insertion_max] - [dict get $stats insertion_min]}]
        foreach key {insertion_max insertion_min unscheduled_max unscheduled_min register_mean skew scheduled_skew} {
            if {[dict exists $stats $key]} {
                dict set figures ${clock}_${key}_ps_$corner [ps [dict get $stats $key]]
            }
        }
        dict set figures ${clock}_sinks_$corner [dict get $stats sinks]
        dict set figures ${clock}_offset_sinks_$corner $offsets

        say [format "%-7s %-10s %5d sinks, insertion %s to %s ps (%s), %s to %s ps outside offsets, skew %s ps, %d sinks offset" \
            $corner $clock [dict get $stats sinks] [ps [dict get $stats insertion_min]] \
            [ps [dict get $stats insertion_max]] [lindex $with end 0] \
            [ps [dict get $stats unscheduled_min]] [ps [dict get $stats unscheduled_max]] \
            [ps [dict get $stats skew]] $offsets]

        if {[llength $partitions]} {
            lappend partition_clocks $clock $stats $partitions $without
        } else {
            lappend other_clocks $clock $stats
        }
    }

    # A level that places partitions is the top, and the rest is a partition.
    set top [expr {$partition_master in [dict keys $kinds]}]
    if {$top && ![llength $partition_clocks]} {
        error "no clock reaches a partition's clock pin"
    }
    set skew_limit [expr {$top ? $hierarchy_skew_limit : $partition_skew_limit}]
    foreach {clock stats} $other_clocks {
        check [dict get $stats insertion_max] $insertion_limit "$corner $clock insertion"
        check [dict get $stats skew] $skew_limit "$corner $clock skew outside offsets"
    }

    # The top's clocks that reach no partition are balanced to each other.
    if {$top && [dict size $other_clocks] > 1} {
        set low [tcl::mathfunc::min {*}[lmap {clock stats} $other_clocks {dict get $stats unscheduled_min}]]
        set high [tcl::mathfunc::max {*}[lmap {clock stats} $other_clocks {dict get $stats unscheduled_max}]]
        set together [join [dict keys $other_clocks] " and "]
        dict set figures [join [dict keys $other_clocks] _]_skew_ps_$corner [ps [expr {$high - $low}]]
        say [format "%-7s %s together: skew %s ps outside offsets" $corner $together [ps [expr {$high - $low}]]]
        check [expr {$high - $low}] $hierarchy_skew_limit "$corner $together skew outside offsets"
    }

    # Lane clocks at the top: the strip against the partition behind each clock pin
    if {$top} {
        if {[dict get $inputs lane] eq ""} {
            error "the quad's lane clocks need the partition's own clock figures (-lane)"
        }
        set lane [measure_read_figures [dict get $inputs lane]]
        set table [read_arrival_table [dict get $inputs arrival_table]]
    }
    foreach {clock stats partitions without} $partition_clocks {
        foreach partition $partitions {
            lassign $partition pin_name kind pin_latency pin_offset
            set inner [lindex [split $pin_name /] end]
            foreach key {register_mean unscheduled_min unscheduled_max insertion_max} {
                set lane_key ${inner}_${key}_ps_$corner
                if {![dict exists $lane $lane_key]} {
                    error "[dict get $inputs lane] has no $lane_key"
                }
                set own($key) [dict get $lane $lane_key]
            }

            # The partition's own figures count from its clock port with the port's
            # driver. Its view gives the mean register arrival from the pin for the
            # transition there, which we read at ours, and the other figures keep
            # their distance to that mean.
            set pin_slew [get_property [get_pins $pin_name] slew_max]
            set inner_mean [arrival_at $table $pin_slew]
            foreach key {unscheduled_min unscheduled_max insertion_max} {
                set own($key) [expr {$own($key) - $own(register_mean) + $inner_mean}]
            }
            set own(register_mean) $inner_mean

            # Strip registers against the partition's mean register arrival. Registers count without their offsets, which move them apart on purpose, and
            # the SRAM clock pins, which the schedule sets early, stand outside the balance.
            set reference [expr {$pin_latency + $own(register_mean)}]
            set balance 0.0
            set worst ""
            foreach entry [lsearch -all -inline -index 1 $without register] {
                set off [expr {abs([lindex $entry end] - $reference)}]
                if {$off >= $balance} {
                    set balance $off
                    set worst [lindex $entry 0]
                }
            }

            # The whole hierarchy: strip sinks and the partition's registers behind its pin
            set insertion [expr {max([dict get $stats insertion_max], $pin_latency + $own(insertion_max))}]
            set pin_unscheduled [expr {$pin_latency - $pin_offset}]
            set low [expr {min([dict get $stats unscheduled_min], $pin_unscheduled + $own(unscheduled_min))}]
            set high [expr {max([dict get $stats unscheduled_max], $pin_unscheduled + $own(unscheduled_max))}]
            set skew [expr {$high - $low}]

            dict set figures ${clock}_partition_pin_ps_$corner [ps $pin_latency]
            dict set figures ${clock}_partition_pin_slew_ps_$corner [ps $pin_slew]
            dict set figures ${clock}_partition_mean_ps_$corner [ps $reference]
            dict set figures ${clock}_strip_balance_ps_$corner [ps $balance]
            dict set figures ${clock}_hierarchy_insertion_max_ps_$corner [ps $insertion]
            dict set figures ${clock}_hierarchy_skew_ps_$corner [ps $skew]
            say [format "%-7s %-10s %s at %s ps, partition mean %s ps, strip within %s ps of it (%s),\
                hierarchy insertion %s ps, skew %s ps outside offsets" $corner $clock $pin_name [ps $pin_latency] \
                [ps $reference] [ps $balance] $worst [ps $insertion] [ps $skew]]

            check $insertion $lane_insertion_limit "$corner $clock insertion across the hierarchy"
            if {$balance > $balance_target} {
                say [format "%-7s %-10s strip balance %s ps, over its %s ps build target (reported, not judged)" \
                    $corner $clock [ps $balance] $balance_target]
            }
            check $skew $hierarchy_skew_limit "$corner $clock skew across the hierarchy outside offsets"
        }
    }
} message]} {
    say "FAIL $corner: can't measure: $message"
    exit 2
}

measure_write_figures [dict get $inputs fragment] $figures
foreach failure $failures {
    say "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
