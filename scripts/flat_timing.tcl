#!/bin/sh
# Flat timing of the quad with its four lane partitions, each mode and corner in a session of its own
# The shell runs the next line, and Tcl reads it as part of this comment \
exec tclsh "$0" "$@"

source [file join [file dirname [file normalize [info script]]] measure_common.tcl]

set top sod_quad
set partition sod_lane
set sdc constraints/sod_quad.sdc

# Setup at the slow corner, hold at the slow and fast ones, in both modes
set sessions {
    func slow {setup hold}
    func fast {hold}
    shift slow {setup hold}
    shift fast {hold}
}

# Parasitics of a corner: a folder with slow.spef (or the kit's SS.spef), a path with
# CORNER in it, or one file for every corner, as the kit has one set of RC rules.
set corner_names {slow {slow SS} fast {fast FF}}

proc say {text} {
    puts "flat_timing: $text"
}

proc spef_for {place corner} {
    if {[file isfile $place]} {
        return $place
    }
    foreach name [dict get $::corner_names $corner] {
        if {[file isdirectory $place]} {
            set path [file join $place $name.spef]
        } else {
            set path [string map [list CORNER $name] $place]
        }
        if {[file isfile $path]} {
            return $path
        }
    }
    error "$place holds no SPEF for the $corner corner"
}

# Arguments and inputs
if {![info exists ::env(FLAT_SESSION)]} {
    set usage "usage: flat_timing.tcl \[-figures FILE\] QUAD_NETLIST QUAD_PARASITICS LANE_NETLIST LANE_PARASITICS"
    set figures_path $measure_root/build/measure/$top/flat_timing.txt
    if {[lindex $argv 0] eq "-figures"} {
        set figures_path [lindex $argv 1]
        set argv [lrange $argv 2 end]
    }
    if {[llength $argv] != 4 || [string match -* [lindex $argv 0]]} {
        puts stderr $usage
        exit 2
    }
    lassign $argv quad_netlist quad_parasitics lane_netlist lane_parasitics
    if {[catch {
        measure_require $quad_netlist $lane_netlist
        set spefs [dict create]
        foreach corner [dict keys $corner_names] {
            dict set spefs $corner [list [file normalize [spef_for $quad_parasitics $corner]] \
                [file normalize [spef_for $lane_parasitics $corner]]]
        }
    } message]} {
        say "FAIL can't time: $message"
        exit 2
    }

    # One thread a session, so the four together keep within four
    set jobs {}
    foreach {mode corner checks} $sessions {
        set fragment $figures_path.$mode.$corner
        set job [dict create mode $mode corner $corner checks $checks \
            quad_netlist [file normalize $quad_netlist] lane_netlist [file normalize $lane_netlist] \
            quad_spef [lindex [dict get $spefs $corner] 0] lane_spef [lindex [dict get $spefs $corner] 1] \
            fragment $fragment]
        lappend jobs "$mode $corner" $job [file rootname $figures_path]_${mode}_$corner.log $fragment
    }
    set command [list sta -no_init -no_splash -exit -threads 1 [file normalize [info script]]]
    lassign [measure_sessions flat_timing $command FLAT_SESSION $jobs] status figures
    # When a session could not measure we write no figures at all, so that nobody
    # takes a part of them for the whole.
    file delete -force $figures_path
    if {$status >= 2} {
        exit $status
    }
    measure_write_figures $figures_path $figures
    say "figures in $figures_path"
    if {$status == 0} {
        say "PASS"
    }
    exit $status
}

# One mode at one corner
set session $::env(FLAT_SESSION)
dict with session {}
set failures {}

if {[catch {
    measure_settings $top TIMING
    foreach lib [concat $::env(KIT_[string toupper $corner]_LIBS) $::env(KIT_SRAM_LIB)] {
        read_liberty $lib
    }

    # Netlists
    # The partition's netlist defines the module that the quad's netlist places four times.
    read_verilog $lane_netlist
    read_verilog $quad_netlist
    link_design $top
    set copies [get_cells -filter "ref_name == $partition" *]
    if {[llength $copies] != 4} {
        error "the quad holds [llength $copies] copies of $partition, not 4"
    }

    # A stub of the partition in the quad's netlist would leave every copy empty and untimed.
    foreach copy $copies {
        set children [$copy child_iterator]
        set empty [expr {![$children has_next]}]
        $children finish
        if {[$copy is_leaf] || $empty} {
            error "[get_full_name $copy] holds no netlist"
        }
    }

    # Parasitics, one copy of the partition's for each instance
    read_spef $quad_spef
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $lane_spef
    }

    # Constraints with the tree built
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $measure_root/$sdc

    # Every loaded net must carry parasitics, or its timing is optimistic.
    set missing [measure_unannotated_loads]
    if {[llength $missing]} {
        error "[llength $missing] loaded nets carry no parasitics, such as the one [lindex $missing 0] drives"
    }

    set figures [dict create]
    foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set wns [worst_slack -$side]
        set tns [total_negative_slack -$side]
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || $wns > 1e20} {
            error "no $check path is constrained"
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        dict set figures ${check}_wns_ps_${mode}_$corner [format %.1f $wns]
        dict set figures ${check}_tns_ps_${mode}_$corner [format %.1f $tns]
        say [format "%-5s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  worst %s -> %s" \
            $mode $corner $check $wns $tns $start $end]
        if {$wns < 0} {
            lappend failures [format "%s %s %s slack %.1f ps" $mode $corner $check $wns]
        }

        # Paths between reg_clk and core_clk, whose slacks bound how far apart the
        # fabric may deliver the two clock pins in func
        if {$mode ne "func"} {
            continue
        }
        foreach {from to} {reg_clk core_clk core_clk reg_clk} {
            set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                error "no $check path runs from $from to $to"
            }
            set slack [get_property $path slack]
            dict set figures ${check}_ps_${from}_to_${to}_${mode}_$corner [format %.1f $slack]
            say [format "%-5s %-4s %-5s %s to %s %8.1f ps  worst %s -> %s" $mode $corner $check $from $to $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    measure_write_figures $fragment $figures
} message]} {
    say "FAIL $mode $corner: can't time: $message"
    exit 2
}

foreach failure $failures {
    say "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
