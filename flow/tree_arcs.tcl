# Clock-tree arcs of the view just written, from the extracted layout
source flow/liberty_tree.tcl

set tree_transitions $::env(ABSTRACT_TREE_TRANSITIONS)
set tree_block [ord::get_db_block]

# Clock ports and their clocks
set tree_clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set tree_clock_of_port [get_full_name $source] [get_name $clock]
    }
}
set tree_ports [get_ports [dict keys $tree_clock_of_port]]

# Sinks: register clock pins, macro clock pins and partition clock pins
# A partition's sinks count through its own view's arcs, read at the transition
# that its clock pin sees.
set tree_partitions [dict create]
set tree_sinks [all_registers -clock_pins]
set tree_masters [dict create]
foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set tree_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $tree_masters] {
    set partition [llength [lsearch -all -inline $::env(KIT_BLOCK_LEFS) */$master.lef]]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        lappend tree_sinks $pin
        if {$partition} {
            dict set tree_partitions [get_full_name $pin] [list $master [lindex [split [get_full_name $pin] /] end]]
        }
    }
}

# Arcs of the partitions' own views at this corner
set tree_block_arcs [dict create]
set tree_block_libs KIT_BLOCK_[string toupper $corner]_LIBS
foreach lib [expr {[info exists ::env($tree_block_libs)] ? $::env($tree_block_libs) : {}}] {
    set master [regsub "_$corner\$" [file rootname [file tail $lib]] ""]
    dict set tree_block_arcs $master [read_tree_arcs $lib]
}

# From-pin arrivals at one sink: source edge and analysis to ps, and the port
proc tree_sink_arrivals {pin} {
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
            set name [get_full_name $pin]
            if {[dict exists $::tree_partitions $name]} {
                lassign [dict get $::tree_partitions $name] master lib_pin
                set arcs [dict get $::tree_block_arcs $master]
                set kind [expr {$analysis eq "max" ? "max" : "min"}]
                if {![dict exists $arcs $lib_pin $kind $pin_edge]} {
                    error "the view of $master gives $lib_pin no $kind clock-tree arc"
                }
                set slew [get_property $pin slew_${analysis}_$pin_edge]
                set arrival [expr {$arrival + [tree_arc_at [dict get $arcs $lib_pin $kind $pin_edge] $slew]}]
            }
            set key [list $analysis $source_edge]
            if {![dict exists $found $key]
                    || ($analysis eq "max" && $arrival > [dict get $found $key])
                    || ($analysis eq "min" && $arrival < [dict get $found $key])} {
                dict set found $key $arrival
            }
        }
    }
    if {$port eq ""} {
        error "no clock reaches [get_full_name $pin]"
    }
    return [list $port $found]
}

# Latest and earliest arrival of each clock at each transition
set tree_values [dict create]
foreach transition $tree_transitions {
    set_input_transition $transition $tree_ports
    sta::find_timing 1
    set extremes [dict create]
    foreach pin $tree_sinks {
        lassign [tree_sink_arrivals $pin] port found
        if {![dict exists $tree_clock_of_port $port]} {
            error "tree_arcs.tcl: [get_full_name $pin] is clocked from $port, which is no clock port"
        }
        dict for {key arrival} $found {
            lassign $key analysis edge
            set slot [list $port $analysis $edge]
            if {![dict exists $extremes $slot]
                    || ($analysis eq "max" && $arrival > [dict get $extremes $slot])
                    || ($analysis eq "min" && $arrival < [dict get $extremes $slot])} {
                dict set extremes $slot $arrival
            }
        }
    }
    dict for {slot arrival} $extremes {
        dict lappend tree_values $slot $arrival
    }
}
foreach port [dict keys $tree_clock_of_port] {
    foreach analysis {max min} {
        foreach edge {rise fall} {
            set slot [list $port $analysis $edge]
            if {![dict exists $tree_values $slot] || [llength [dict get $tree_values $slot]] != [llength $tree_transitions]} {
                error "tree_arcs.tcl: clock port $port reaches no sink on its $edge edge in the $analysis analysis"
            }
        }
    }
}

# The view with the new template and arcs
# write_timing_model gives each clock pin one scalar per arc and counts only the
# level's own registers, so the quad's lane clocks left out the partitions behind
# them. We replace its arcs with tables by the transition at the pin, holding the
# latest late arrival and the earliest early arrival over every clock sink, with the
# constraints' derates. The session is abstract_lib.tcl's: one corner, no port
# driver and no source latency.
proc tree_numbers {values} {
    join [lmap value $values { format %.5f $value }] ", "
}
proc tree_group {port kind} {
    set indent "      "
    set text "${indent}timing() {\n${indent}  timing_sense : positive_unate;\n${indent}  timing_type : ${kind}_clock_tree_path;\n"
    foreach edge {rise fall} {
        append text "${indent}  cell_$edge\(clock_tree_template) {\n"
        append text "${indent}    index_1(\"[tree_numbers $::tree_transitions]\");\n"
        append text "${indent}    values(\"[tree_numbers [dict get $::tree_values [list $port $kind $edge]]]\");\n"
        append text "${indent}  }\n"
    }
    append text "${indent}}\n"
}

set file [open $::env(OUTPUT)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set text ""
set template_written 0
set pin ""
set depth 0
set pin_depth 0
set group {}
set group_depth 0
foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {!$template_written && [regexp {^\s*(type|cell)\s*\(} $line]} {
        append text "  lu_table_template(clock_tree_template) {\n    variable_1 : input_net_transition;\n"
        append text "    index_1(\"[tree_numbers $tree_transitions]\");\n  }\n"
        set template_written 1
    }
    if {[llength $group]} {
        lappend group $line
        incr group_depth [expr {$opens - $closes}]
        if {$group_depth == 0} {
            if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group \n]]} {
                append text [join $group \n] \n
            }
            set group {}
        }
        continue
    }
    if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set group_depth [expr {$opens - $closes}]
        continue
    }
    if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $tree_clock_of_port $name]} {
        set pin $name
        set pin_depth $depth
    }
    incr depth [expr {$opens - $closes}]
    if {$pin ne "" && $depth == $pin_depth} {
        append text [tree_group $pin min] [tree_group $pin max]
        set pin ""
    }
    append text $line \n
}
if {!$template_written} {
    error "tree_arcs.tcl: $::env(OUTPUT) has no cell"
}
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file

# Read back: every clock pin with its four tables, as computed
set written [read_tree_arcs $::env(OUTPUT)]
foreach port [dict keys $tree_clock_of_port] {
    foreach kind {max min} {
        foreach edge {rise fall} {
            if {![dict exists $written $port $kind $edge]
                    || [lindex [dict get $written $port $kind $edge] 1] ne [lmap value [dict get $tree_values [list $port $kind $edge]] { format %.5f $value }]} {
                error "tree_arcs.tcl: the $kind $edge clock-tree arc of $port reads back wrong from $::env(OUTPUT)"
            }
        }
    }
    set late [dict get $tree_values [list $port max rise]]
    set early [dict get $tree_values [list $port min rise]]
    puts [format "tree_arcs.tcl: %s at %s, rise, %s ps transition: earliest %.1f ps, latest %.1f ps; %s ps: %.1f, %.1f" \
        $port $corner [lindex $tree_transitions 0] [lindex $early 0] [lindex $late 0] \
        [lindex $tree_transitions end] [lindex $early end] [lindex $late end]]
}
