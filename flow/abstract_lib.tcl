# Timing view of a routed partition at one corner, and its mean register arrival
regexp {_(slow|typical|fast)\.lib$} $::env(OUTPUT) -> corner
set corners [list $corner]
source flow/load.tcl

# Views are written without the port driver, which write_timing_model would add to every arc.
# The partition's SDC leaves it out under sdc_for_views; for any other level the
# command is set aside while the SDC is read.
set sdc_for_views 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_for_flow
proc set_driving_cell {args} {}
read_sdc $::env(TIMING_SDC)
rename set_driving_cell {}
rename set_driving_cell_for_flow set_driving_cell
read_spef [file rootname $::env(INPUT)].spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_TOP)_$corner -cell_name $::env(ABSTRACT_TOP) $::env(OUTPUT)

# Pin limits
# write_timing_model gives the pins no limits, so the level above would judge no
# net into or out of this block. Every input takes ABSTRACT_INPUT_TRANSITION and
# every output the largest load of the view's own tables as its max_capacitance.
set file [open $::env(OUTPUT)]
set lines [split [read $file] \n]
close $file

set largest_load 0.0
set variables {}
foreach line $lines {
    if {[regexp {^\s*lu_table_template\(} $line]} {
        set variables {}
    } elseif {[regexp {^\s*variable_(\d)\s*:\s*(\w+)\s*;} $line -> index variable]} {
        dict set variables $index $variable
    } elseif {[regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> index values]
            && [dict exists $variables $index]
            && [dict get $variables $index] eq "total_output_net_capacitance"} {
        foreach value [split $values ,] {
            set largest_load [expr {max($largest_load, [string trim $value])}]
        }
    }
}
if {$largest_load <= 0} {
    error "abstract_lib.tcl: $::env(OUTPUT) has no load table"
}

set supplies {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
set limited {input {} output {}}
set text {}
set pin ""
foreach line $lines {
    append text $line \n
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*(\w+)\s*;} $line -> indent direction]} {
        if {$pin ni $supplies} {
            if {$direction eq "input"} {
                append text "${indent}max_transition : $::env(ABSTRACT_INPUT_TRANSITION);\n"
            } elseif {$direction eq "output"} {
                append text "${indent}max_capacitance : $largest_load;\n"
            } else {
                error "abstract_lib.tcl: pin $pin is $direction"
            }
            dict lappend limited $direction $pin
        }
        set pin ""
    }
}

# Every signal port must carry its limit.
foreach direction {input output} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" *] {
        if {[get_full_name $port] ni $supplies} {
            lappend ports [get_full_name $port]
        }
    }
    set ports [lsort $ports]
    if {$ports ne [lsort [dict get $limited $direction]]} {
        error "abstract_lib.tcl: the view's $direction pins differ from the ports ([llength $ports] ports,\
            [llength [dict get $limited $direction]] pins)"
    }
}
set file [open $::env(OUTPUT) w]
puts -nonewline $file [string range $text 0 end-1]
close $file
puts [format "abstract_lib.tcl: max_transition %s ps on %d inputs, max_capacitance %s fF on %d outputs" \
    $::env(ABSTRACT_INPUT_TRANSITION) [llength [dict get $limited input]] $largest_load \
    [llength [dict get $limited output]]]

# The level above balances its own sinks of this clock to the mean arrival at our
# registers, counted from the clock pin. That depends on the transition at the
# pin, so we give it for several, and the level above reads it at its own. A level
# with no transitions listed (the quad) writes no arrival. The file keeps its date
# when its text is unchanged, as run.sh does for the view, since the level above's
# tree stage depends on it.
proc write_arrival {corner} {
    set clock_ports [get_ports [lmap source [get_property [all_clocks] sources] { get_full_name $source }]]
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        error "abstract_lib.tcl: no clocked register"
    }
    set text "# transition at the clock pin, mean arrival at [llength $registers] registers (ps), $corner corner\n"
    foreach transition $::env(ABSTRACT_PIN_TRANSITIONS) {
        set_input_transition $transition $clock_ports
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set mean [expr {$sum / [llength $registers]}]
        append text [format "%g %.1f\n" $transition $mean]
        puts [format "mean register arrival at %s with a %g ps transition at the pin: %.1f ps" $corner $transition $mean]
    }
    set arrival [file rootname $::env(OUTPUT)].arrival
    set old_text {}
    if {[file exists $arrival]} {
        set file [open $arrival]
        set old_text [read $file]
        close $file
    }
    if {$text ne $old_text} {
        set file [open $arrival w]
        puts -nonewline $file $text
        close $file
    } else {
        puts "abstract_lib.tcl: $arrival is unchanged and keeps its date"
    }
}
if {[llength $::env(ABSTRACT_PIN_TRANSITIONS)]} {
    write_arrival $corner
}

# Clock-tree arcs
source flow/tree_arcs.tcl
