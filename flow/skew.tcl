# Scheduled clock offsets on the built tree
#
# We move a sink's clock only inside the window that its own paths leave: a
# register is clocked later by at most half the gap between the setup slack of
# the paths into it and of the paths out of it, and never by more than the hold
# slack of its inputs. SRAM clock pins are clocked earlier, off a tree net that
# arrives before the leaf, which adds to the 50 ps input hold and to the read path.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
set offsets [open [file rootname $::env(OUTPUT)].offsets w]
puts $offsets "kind,instance,net,offset_ps,endpoints"

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Mean register arrival of a clock
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set names [lmap found [get_property $pin clocks] { get_name $found }]
        if {$clock in $names} {
            set sum [expr {$sum + [arrival $pin]}]
            incr count
        }
    }
    if {$count == 0} {
        error "skew.tcl: no register on clock $clock"
    }
    return [expr {$sum / $count}]
}

# Middle of the strip's register arrivals less the partition's mean register arrival
proc strip_gap {clock pin table} {
    set arrivals [lmap sink [strip_registers $clock] { arrival $sink }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set target [expr {[arrival $pin] + [block_arrival $table $pin]}]
    puts [format "%s: strip registers %.1f to %.1f ps, partition registers %.1f ps" $clock $low $high $target]
    return [expr {($low + $high) / 2.0 - $target}]
}

# Clock pins of a clock's flip-flops, without clock gates and macros
proc strip_registers {clock} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Delay buffers in front of some loads of a net, placed at the given point
proc delay_loads {net pins location} {
    set buffer [get_full_name [insert_buffer -buffer_cell $::env(SKEW_DELAY_BUFFER) -net $net \
        -load_pins $pins -location $location -buffer_name balance_delay_ -net_name balance_delay_net_]]
    estimate_parasitics -placement
    return $buffer
}

proc db_inst {cell} {
    return [sta::sta_to_db_inst $cell]
}

proc location_of {cell} {
    lassign [[db_inst $cell] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Partition balance
# The strip's sinks of a lane clock should meet the partition's registers, whose
# mean arrival is the arrival at the partition pin plus the partition's own
# insertion from its routed run. We delay whichever side is early at its root.
# The partition's mean register arrival depends on the transition at its clock
# pin, so its view gives it for several, and we read it at ours.
proc block_arrival {table pin} {
    set slew [get_property $pin slew_max]
    foreach {low low_mean} [lrange $table 0 end-2] {high high_mean} [lrange $table 2 end] {
        if {$slew >= $low && $slew <= $high} {
            return [expr {$low_mean + ($slew - $low) / ($high - $low) * ($high_mean - $low_mean)}]
        }
    }
    error "skew.tcl: the transition at [get_full_name $pin] ([format %.1f $slew] ps) is outside the partition's table"
}

if {$::env(SKEW_BLOCK_ARRIVAL) ne ""} {
    set table {}
    set file [open $::env(SKEW_BLOCK_ARRIVAL)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> transition mean]} {
            error "skew.tcl: unparsed line in $::env(SKEW_BLOCK_ARRIVAL): $line"
        }
        lappend table $transition $mean
    }
    close $file
    if {[llength $table] < 4} {
        error "skew.tcl: $::env(SKEW_BLOCK_ARRIVAL) holds fewer than two transitions"
    }
    foreach root [get_cells partition_clock_*] {
        set root_name [get_full_name $root]
        set pin [get_pins -of_objects [get_nets -of_objects [get_pins $root_name/Y]] -filter "direction == input"]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set port_net [get_name [get_nets -of_objects [get_pins $root_name/A]]]
        set port_location [location_of $root]

        # Delays go in at the port net, in front of the partition's branch or
        # in front of everything else on the net, the strip's trunk. We aim the
        # middle of the strip's registers at the partition's, so that the
        # farthest strip register is as near as the strip's own spread allows.
        set partition_entry [get_pins $root_name/A]
        set last ""
        for {set step 0} {$step < $::env(SKEW_BALANCE_STEPS)} {incr step} {
            set gap [strip_gap $clock $pin $table]
            if {abs($gap) <= $::env(SKEW_BALANCE_TOLERANCE)} {
                break
            }
            if {$gap < 0} {
                set loads [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]
                set loads [lsearch -all -inline -not -exact $loads $partition_entry]
                set last [delay_loads $port_net $loads $port_location]
            } else {
                set last [delay_loads $port_net $partition_entry $port_location]
                set partition_entry [get_pins $last/A]
            }
        }

        # The last delay buffer takes the size that leaves the smallest gap.
        if {$last ne ""} {
            set inst [db_inst [get_cells $last]]
            set best [[$inst getMaster] getName]
            set best_gap [expr {abs([strip_gap $clock $pin $table])}]
            foreach master $::env(SKEW_TRIM_BUFFERS) {
                $inst swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set gap [expr {abs([strip_gap $clock $pin $table])}]
                if {$gap < $best_gap} {
                    set best $master
                    set best_gap $gap
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            estimate_parasitics -placement
        }
        strip_gap $clock $pin $table
    }
}

# Clocks balanced to each other, the earlier one delayed at its port
if {[llength $::env(SKEW_BALANCE_CLOCKS)] == 2} {
    lassign $::env(SKEW_BALANCE_CLOCKS) first second
    for {set step 0} {$step < $::env(SKEW_BALANCE_STEPS)} {incr step} {
        set gap [expr {[mean_arrival $first] - [mean_arrival $second]}]
        puts [format "%s against %s: %.1f ps" $first $second $gap]
        if {abs($gap) <= $::env(SKEW_BALANCE_TOLERANCE)} {
            break
        }
        set early [expr {$gap < 0 ? $first : $second}]
        set bterm [[ord::get_db_block] findBTerm $early]
        set net [[$bterm getNet] getName]
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yCenter]] - 2.0}]]
        delay_loads $net $loads $location
    }
}

# Early SRAM clocks
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $::env(CTS_SRAM_CLOCK_PINS)} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$term getMTerm] getName]"
        set pin [get_pins $pin_name]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set target [expr {[mean_arrival $clock] + $::env(SKEW_SRAM_OFFSET)}]
        lassign [$term getAvgXY] found pin_x pin_y

        # Tree nets of the same clock within reach, by the arrival at their driver
        # With a buffer of its own the pin arrives about SKEW_SRAM_BUFFER_DELAY
        # after the net that feeds it.
        set buffered [expr {$::env(SKEW_SRAM_BUFFER) ne ""}]
        set lead [expr {$buffered ? $::env(SKEW_SRAM_BUFFER_DELAY) : 0.0}]
        set best ""
        set best_error 1e30
        # Only the free tree of the clock's own port serves: a gated branch stops.
        foreach buffer [get_cells clkbuf_*] {
            if {![regexp "_${clock}(_regs)?\$" [get_full_name $buffer]]} {
                continue
            }
            set output [get_pins [get_full_name $buffer]/Y]
            if {$clock ni [lmap found [get_property $output clocks] { get_name $found }]} {
                continue
            }
            lassign [[db_inst $buffer] getLocation] x y
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance > $::env(SKEW_SRAM_REACH)} {
                continue
            }
            set error [expr {abs([arrival $output] + $lead - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $buffer
            }
        }
        if {$best eq ""} {
            error "skew.tcl: no tree net of $clock within $::env(SKEW_SRAM_REACH) um of $pin_name"
        }
        set before [arrival $pin]
        set new_net [[[db_inst $best] findITerm Y] getNet]
        $term disconnect
        $term connect $new_net
        estimate_parasitics -placement

        # The SRAM's clock pin is a heavy load, so its own buffer stands beside it and
        # the tree net carries only the wire to that buffer.
        if {$buffered} {
            insert_buffer -buffer_cell $::env(SKEW_SRAM_BUFFER) -net [get_nets [$new_net getName]] \
                -load_pins [get_pins $pin_name] \
                -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
                -buffer_name sram_clock_ -net_name sram_clock_net_
            set new_net [$term getNet]
        }
        estimate_parasitics -placement
        set after [arrival [get_pins $pin_name]]
        puts [format "%s moved to %s, %.1f ps to %.1f ps (target %.1f), slew %.1f ps" $pin_name [$new_net getName] \
            $before $after $target [get_property [get_pins $pin_name] slew_max]]
        puts $offsets [format "sram,%s,%s,%.1f,%s" $pin_name [$new_net getName] \
            [expr {$after - [mean_arrival $clock]}] $pin_name]
    }
}

# Registers that face a port stay on the tree's mean, so that the port budgets hold.
set port_registers [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
puts "[dict size $port_registers] port registers keep their clock"


# Insertion limit of a clock's sinks
proc insertion_limit {clock} {
    foreach {pattern limit} [string map {= " "} $::env(SKEW_INSERTION_LIMITS)] {
        if {[string match $pattern $clock]} {
            return $limit
        }
    }
    error "skew.tcl: no insertion limit for $clock"
}

# Late registers, one shared delay buffer per leaf net and round
set count 0
for {set round 1} {$round <= $::env(SKEW_ROUNDS)} {incr round} {
    set groups [dict create]
    foreach end [get_pins -hierarchical */D] {
        set setup_in [get_property $end slack_max]
        if {$setup_in eq "INF" || $setup_in >= $::env(SKEW_SETUP_TARGET)} {
            continue
        }
        set cell [get_cells -of_objects $end]
        set name [get_full_name $cell]
        if {[dict exists $port_registers $name]} {
            continue
        }
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] == 0} {
            continue
        }
        set out_pins [get_pins -of_objects $cell -filter "direction == output"]
        set setup_out [tcl::mathfunc::min {*}[lmap out $out_pins {
            set slack [get_property $out slack_max]
            expr {$slack eq "INF" ? 1e6 : $slack}
        }]]
        set hold_in [tcl::mathfunc::min {*}[lmap input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_min]
            expr {$slack eq "INF" || [get_property $input is_clock] ? 1e6 : $slack}
        }]]
        set wanted [expr {min($::env(SKEW_SETUP_TARGET) - $setup_in, ($setup_out - $setup_in) / 2.0, \
            $hold_in - $::env(SKEW_HOLD_KEEP))}]
        if {$wanted < $::env(SKEW_MIN_OFFSET)} {
            continue
        }
        # Each offset counts against the insertion limit.
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        if {[arrival $clock_pin] + $::env(SKEW_OFFSET_HEADROOM) > [insertion_limit $clock]} {
            continue
        }
        set leaf [get_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $leaf $clock_pin
    }
    if {[dict size $groups] == 0} {
        break
    }
    dict for {leaf pins} $groups {
        incr count
        set before [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin }]]
        # insert_buffer appends a number to both names.
        set buffer [get_full_name [insert_buffer -buffer_cell $::env(SKEW_BUFFER) -net $leaf -load_pins $pins \
            -buffer_name skew_offset_ -net_name skew_offset_net_]]
        puts "round $round: $buffer on $leaf for [llength $pins] registers"
    }
    estimate_parasitics -placement
}

# Offsets as built
set mean [dict create]
foreach clock [all_clocks] {
    dict set mean [get_name $clock] [mean_arrival [get_name $clock]]
}
foreach inst [$block getInsts] {
    if {![string match skew_offset_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    set latest 0.0
    foreach term [$output getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            set pin [get_pins [[$term getInst] getName]/CLK]
            lappend sinks [get_full_name $pin]
            set latest [expr {max($latest, [arrival $pin])}]
            set clock [get_name [lindex [get_property $pin clocks] 0]]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    puts $offsets [format "register,%s,%s,%.1f,%s" [$inst getName] [$output getName] \
        [expr {$latest - [dict get $mean $clock]}] [join $sinks " "]]
}
foreach buffer [get_cells -quiet balance_delay_*] {
    set name [get_full_name $buffer]
    set delay [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    puts $offsets [format "balance,%s,%s,%.1f,%s" $name [get_name [get_nets -of_objects [get_pins $name/Y]]] \
        $delay [join [lmap load $loads { get_full_name $load }] " "]]
}
close $offsets

# Timing repair must keep the schedule. global_connect skips a cell marked so,
# which is why the new buffers get their supplies first.
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^(skew_offset|balance_delay|partition_clock|sram_clock)_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup -corner slow
write_db $::env(OUTPUT)
