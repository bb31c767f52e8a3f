#!/bin/sh
# Reads a hand-off set back, level by level
# The shell runs the next line, and Tcl reads it as part of this comment \
exec tclsh "$0" "$@"

source [file join [file dirname [file normalize [info script]]] measure_common.tcl]
source $measure_root/flow/liberty_tree.tcl

proc say {text} {
    puts "check_handoff: $text"
}

set modes {func shift}
set corners {slow typical fast}

# Cell of a level, whose name its files take
proc level_cell {level} {
    unset -nocomplain ::env(ABSTRACT_TOP)
    measure_settings $level ABSTRACT
    if {![info exists ::env(ABSTRACT_TOP)]} {
        error "the Makefile gives $level no ABSTRACT_TOP"
    }
    return $::env(ABSTRACT_TOP)
}

# Files of one level in the set
proc level_files {level cell} {
    set names [list $cell.gds $cell.lef $cell.v ${cell}_physical.v $cell.spef]
    foreach corner $::corners {
        lappend names ${cell}_$corner.lib
    }
    foreach mode $::modes {
        lappend names ${cell}_$mode.sdc
    }
    return [lmap name $names { string cat $level/ $name }]
}

# Kit views that a session reads besides the set's own
proc read_kit_lefs {set} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEF)] {
        read_lef $lef
    }
    if {$::cell eq "sod_quad"} {
        read_lef $set/sod_lane/sod_lane.lef
    }
}

# Names in one sorted list and not the other, a few of each
proc differ {found expected} {
    set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
    set lacking [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
    set text {}
    if {[llength $extra]} {
        lappend text "[llength $extra] not in the LEF ([join [lrange $extra 0 4] {, }])"
    }
    if {[llength $lacking]} {
        lappend text "[llength $lacking] missing ([join [lrange $lacking 0 4] {, }])"
    }
    return [join $text {, }]
}

# Each session's messages, caught while a command runs
proc capture {script} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {$code} {
        error $message
    }
    return $log
}

# One session: the views of a level, or its netlist and parasitics under one mode's SDC
if {[info exists ::env(CHECK_SESSION)]} {
    set session $::env(CHECK_SESSION)
    dict with session {}
    set failures {}
    if {[catch {
        measure_settings $level {}
        set base $set/$level/$cell

        if {$kind eq "views"} {
            # LEF abstract and its signal pins
            read_kit_lefs $set
            set lef_log [capture { read_lef $base.lef }]
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL" || ![$master isBlock]} {
                error "$base.lef defines no block $cell"
            }
            set pins [lsort [lmap term [$master getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
            }]]
            set supplies [lmap term [$master getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}
            }]
            if {[regexp {ERROR} $lef_log]} {
                lappend failures "$base.lef: [lindex [split [string trim $lef_log] \n] 0]"
            }

            # Liberty of each corner, with exactly the LEF's pins
            foreach corner $::corners {
                set path ${base}_$corner.lib
                if {[catch {read_liberty $path} message]} {
                    lappend failures "$path can't be read: $message"
                    continue
                }
                set library [sta::find_liberty ${cell}_$corner]
                if {$library eq "NULL" || [set liberty_cell [$library find_liberty_cell $cell]] eq "NULL"} {
                    lappend failures "$path holds no cell $cell in a library ${cell}_$corner"
                    continue
                }
                set ports {}
                set iterator [$liberty_cell liberty_port_iterator]
                while {[$iterator has_next]} {
                    set port [$iterator next]
                    if {[$port is_pwr_gnd]} {
                        continue
                    }
                    if {![$port is_bus]} {
                        lappend ports [$port name]
                        continue
                    }
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        lappend ports [[$members next] name]
                    }
                    $members finish
                }
                $iterator finish
                set ports [lmap port $ports { expr {$port in $supplies ? [continue] : $port} }]
                if {[set difference [differ [lsort $ports] $pins]] ne ""} {
                    lappend failures "$path and the LEF differ in their pins: $difference"
                    continue
                }
                say "$path reads, [llength $ports] pins as in the LEF"

                # Clock-tree arcs of every clock pin against the measured figures
                set file [open $path]
                set clock_pins {}
                set pin ""
                foreach line [split [read $file] \n] {
                    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
                        lappend clock_pins $pin
                    }
                }
                close $file
                if {![llength $clock_pins]} {
                    lappend failures "$path has no clock pin"
                    continue
                }
                if {$reference eq ""} {
                    lappend failures "$path: no measured clock figures to hold its clock-tree arcs to (-reference)"
                    continue
                }
                set measured [measure_read_figures $reference/measure/$level/clocks.txt]
                set arcs [read_tree_arcs $path]
                set worst 0.0
                set compared 0
                foreach pin $clock_pins {
                    foreach kind {min max} {
                        foreach edge {rise fall} {
                            set key ${pin}_tree_${kind}_${edge}_ps_$corner
                            if {![dict exists $arcs $pin $kind $edge]} {
                                lappend failures "$path gives $pin no ${kind}_clock_tree_path arc on its $edge edge"
                                continue
                            }
                            if {![dict exists $measured $key] || ![dict exists $measured tree_transitions_ps_$corner]} {
                                lappend failures "$reference/measure/$level/clocks.txt has no $key"
                                continue
                            }
                            lassign [dict get $arcs $pin $kind $edge] index values
                            set transitions [split [dict get $measured tree_transitions_ps_$corner] ,]
                            set expected [split [dict get $measured $key] ,]
                            if {[llength $index] != [llength $transitions]} {
                                lappend failures "$path: the $kind $edge clock-tree arc of $pin has [llength $index] transitions, the measured figures [llength $transitions]"
                                continue
                            }
                            foreach transition $index value $values wanted_transition $transitions wanted $expected {
                                if {abs($transition - $wanted_transition) > 0.001} {
                                    lappend failures "$path: the $kind $edge clock-tree arc of $pin is indexed at $transition ps, the measured figures at $wanted_transition ps"
                                    break
                                }
                                set gap [expr {abs($value - $wanted)}]
                                set worst [expr {max($worst, $gap)}]
                                if {$gap > 1.0} {
                                    lappend failures [format "%s: the %s %s clock-tree arc of %s reads %.2f ps at a %g ps transition, measured %.2f ps" \
                                        $path $kind $edge $pin $value $transition $wanted]
                                }
                                incr compared
                            }
                        }
                    }
                }
                say [format "%s: clock-tree arcs of %s, %d points within %.2f ps of the measured arrivals" \
                    $path [join $clock_pins {, }] $compared $worst]
            }

            # Netlist of every placed cell, linked against the LEF
            read_verilog ${base}_physical.v
            link_design $cell
            set block [ord::get_db_block]
            set physical 0
            foreach inst [$block getInsts] {
                set signal 0
                foreach term [[$inst getMaster] getMTerms] {
                    incr signal [expr {[$term getSigType] ni {POWER GROUND}}]
                }
                incr physical [expr {!$signal}]
            }
            if {!$physical} {
                lappend failures "${base}_physical.v holds no fill, tap or decap cell"
            }
            set ports [lsort [lmap term [$block getBTerms] {
                expr {[$term getName] in $supplies ? [continue] : [$term getName]}
            }]]
            if {[set difference [differ $ports $pins]] ne ""} {
                lappend failures "${base}_physical.v and the LEF differ in their pins: $difference"
            }
            say "${base}_physical.v links, [llength [$block getInsts]] instances, $physical of them physical only"
        } else {
            # Netlist without physical cells, linked against the LEF and the SS Liberty
            read_kit_lefs $set
            foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_SRAM_LIB)] {
                read_liberty $lib
            }
            if {$cell eq "sod_quad"} {
                read_liberty $set/sod_lane/sod_lane_slow.lib
            }
            read_verilog $base.v
            link_design $cell
            set instances [llength [get_cells *]]

            # Parasitics: every net of the netlist found, and every loaded net annotated
            set spef_log [capture { read_spef $base.spef }]
            foreach line [split $spef_log \n] {
                if {[regexp {WARNING|ERROR} $line]} {
                    lappend failures "$base.spef: $line"
                }
            }
            set missing [measure_unannotated_loads]
            if {[llength $missing]} {
                lappend failures "$base.spef: [llength $missing] loaded nets carry no parasitics, such as the one [lindex $missing 0] drives"
            }

            # Constraints: every object found
            set sdc ${base}_$mode.sdc
            set ::clock_tree_built 1
            set sdc_log [capture { read_sdc $sdc }]
            foreach line [split $sdc_log \n] {
                if {[regexp {WARNING|ERROR} $line]} {
                    lappend failures "$sdc: $line"
                }
            }

            # Every endpoint constrained
            # An asynchronous reset input, bounded by set_max_delay alone, is listed by
            # check_setup as missing an input delay, and its first flop as
            # unconstrained. Such a pin passes when a bounded path reaches it. An
            # endpoint that OpenSTA leaves unconstrained under the project's own
            # constraints on the database passes too, and is counted.
            set untimed {}
            if {$reference ne ""} {
                set file [open $reference/$level/${cell}_$mode.unconstrained]
                set untimed [split [string trim [read $file]] \n]
                close $file
            }
            set also_untimed 0
            sta::redirect_string_begin
            check_setup -verbose
            set setup_log [sta::redirect_string_end]
            set warning ""
            foreach line [split $setup_log \n] {
                if {[string match Warning* $line]} {
                    set warning $line
                    if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} {
                        lappend failures "$sdc: check_setup: $line"
                    }
                } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {missing set_input_delay|unconstrained endpoint} $warning]} {
                    if {[llength [get_ports -quiet $name]]} {
                        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
                    } else {
                        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
                    }
                    if {[llength [lmap path $paths { expr {abs([get_property $path slack]) < 1e6 ? 1 : [continue]} }]]} {
                        continue
                    }
                    if {$name in $untimed} {
                        incr also_untimed
                    } else {
                        lappend failures "$sdc: $name in '$warning'"
                    }
                }
            }

            # Port slacks at SS against the project's constraints on the routed database
            set compared 0
            if {$reference ne ""} {
                set file [open $reference/$level/${cell}_$mode.slack]
                set worst 0.0
                foreach line [split [string trim [read $file]] \n] {
                    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name setup hold]} {
                        error "can't read the line '$line' of $reference/$level/${cell}_$mode.slack"
                    }
                    set port [get_ports $name]
                    foreach expected [list $setup $hold] found [list [get_property $port slack_max] [get_property $port slack_min]] {
                        if {![string is double -strict $expected] || abs($expected) > 1e6} {
                            set differs [expr {[string is double -strict $found] && abs($found) < 1e6}]
                            set gap 0.0
                        } else {
                            set gap [expr {abs($found - $expected)}]
                            set differs [expr {$gap > 0.01}]
                        }
                        if {$differs} {
                            lappend failures [format "%s: slack at %s reads %s ps, the project's constraints %s ps" $sdc $name $found $expected]
                        }
                        set worst [expr {max($worst, $gap)}]
                    }
                    incr compared
                }
                close $file
            }
            set wns [worst_slack -max]
            set whs [worst_slack -min]
            say [format "%s %s links, %d instances, read with %s and %s at SS: setup %.1f ps, hold %.1f ps%s" \
                $level $mode $instances [file tail $base.spef] [file tail $sdc] $wns $whs \
                [expr {$compared ? [format ", %d port slacks within %.3f ps of the project's" $compared $worst] : ""}]]
            if {$also_untimed} {
                say "$level $mode: $also_untimed endpoints are unconstrained here as under the project's constraints"
            }
        }
    } message]} {
        say "FAIL $level $kind $mode can't be checked: $message"
        exit 2
    }
    foreach failure $failures {
        say "FAIL $failure"
    }
    say "done $level $kind $mode"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Arguments
set usage "usage: check_handoff.tcl \[-reference BUILD\] \[-levels LEVELS\] -layer-map KIT_LAYER_MAP HANDOFF_DIR"
set reference ""
set levels {sod_lane sod_quad}
set layer_map ""
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -reference { set reference [file normalize [lindex $argv 1]] }
        -levels { set levels [lindex $argv 1] }
        -layer-map { set layer_map [file normalize [lindex $argv 1]] }
        default { puts stderr $usage; exit 2 }
    }
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 1 || $layer_map eq ""} {
    puts stderr $usage
    exit 2
}
set set [file normalize [lindex $argv 0]]
set status 0
proc fail {code text} {
    say "FAIL $text"
    set ::status [expr {max($::status, $code)}]
}

# Every file against the manifest
set listed [dict create]
if {[catch {
    set file [open $set/MANIFEST.rst]
    set text [read $file]
    close $file
    foreach {-> name sum} [regexp -all -inline {\* - ``(\S+)``\n\s+- [^\n]*\n\s+- ``([0-9a-f]{64})``} $text] {
        dict set listed $name $sum
    }
} message]} {
    fail 2 "can't read the manifest: $message"
}
if {![dict size $listed]} {
    fail 2 "the manifest lists no file"
}
set cells [dict create]
foreach level $levels {
    if {[catch {dict set cells $level [level_cell $level]} message]} {
        fail 2 "can't tell the cell of $level: $message"
        dict set cells $level $level
    }
}
foreach level $levels {
    foreach name [level_files $level [dict get $cells $level]] {
        if {![dict exists $listed $name]} {
            fail 1 "the manifest does not list $name"
        }
    }
}
foreach path [glob -nocomplain -directory $set */*] {
    set name [string range $path [string length $set/] end]
    if {![dict exists $listed $name]} {
        fail 1 "$name is in the set but not in the manifest"
    }
}
dict for {name sum} $listed {
    if {[lindex [split $name /] 0] ni $levels} {
        continue
    }
    set path $set/$name
    if {![file isfile $path] || [file size $path] == 0} {
        fail 1 "$name is missing or empty"
    } elseif {[lindex [exec sha256sum $path] 0] ne $sum} {
        fail 1 "$name differs from its checksum in the manifest"
    }
}

# Layout
foreach level $levels {
    set cell [dict get $cells $level]
    set gds $set/$level/$cell.gds
    if {![file isfile $gds]} {
        continue
    }
    set command [list $::env(PYTHON_EXE) $measure_root/scripts/check_handoff_gds.py $gds $cell $set/$level/$cell.lef $layer_map]
    if {[catch {exec {*}$command 2>@1} output]} {
        set status [expr {max($status, 1)}]
    }
    puts $output
    if {![regexp {check_handoff: \S+ reads} $output]} {
        set status [expr {max($status, 1)}]
    }
}

# Views, netlists, parasitics and constraints, a session each on one thread, four at a time
set jobs {}
foreach level $levels {
    set log $measure_root/build/check_handoff/$level
    set cell [dict get $cells $level]
    lappend jobs [dict create level $level cell $cell kind views mode - set $set reference $reference] ${log}_views.log
    foreach mode $modes {
        lappend jobs [dict create level $level cell $cell kind timing mode $mode set $set reference $reference] ${log}_$mode.log
    }
}
file mkdir $measure_root/build/check_handoff
set command [list openroad -no_init -no_splash -exit -threads 1 [file normalize [info script]]]
for {set first 0} {$first < [llength $jobs]} {incr first 8} {
    set running {}
    foreach {job log} [lrange $jobs $first [expr {$first + 7}]] {
        set ::env(CHECK_SESSION) $job
        lappend running [open "|$command >& $log" w]
    }
    foreach channel $running {
        catch {close $channel}
    }
}
unset ::env(CHECK_SESSION)
foreach {job log} $jobs {
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[string match "check_handoff: *" $line] && ![string match "check_handoff: done *" $line]} {
            puts $line
            if {[string match "check_handoff: FAIL *" $line]} {
                set status [expr {max($status, 1)}]
            }
        }
    }
    if {![regexp {check_handoff: done } $text]} {
        fail 2 "the session [dict get $job level] [dict get $job kind] [dict get $job mode] stopped, see $log"
    }
}

say [expr {$status ? "FAIL" : "PASS"}]
exit $status
