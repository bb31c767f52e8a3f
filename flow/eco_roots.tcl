# Shorter delay chains at the clock roots, on the extracted routed database
#
# The tree builder balances each clock's free register tree against its gated
# branches with a chain of delay buffers (delaybuf_*), and the skew stage delays
# reg_clk at its port to core_clk's mean (balance_delay_*). Once routed, the
# chains can hold more delay than the balance needs. In quad-29 core_clk's free
# registers arrived at 328.6 to 402.3 ps at SS behind eight delay buffers
# (about 143 ps), while its gated registers arrived at 284.2 to 327.1 ps, and
# reg_clk's eight port delays (about 160 ps) followed it to 407.9 ps. Both
# clocks broke the specification's 350 ps insertion limit, and lane1_clk's
# strip registers, behind four delay buffers, reached 46.8 ps past the
# partition's mean register arrival and 102.8 ps of skew across the hierarchy.
#
# This stage takes delay buffers out of those chains, one at a time from the
# root side of the latest register's clock path, timed at SS on the extracted
# wires:
# - a clock of ROOTS_INSERTION_CLOCKS loses chain buffers (delaybuf_* and, at its
#   port, balance_delay_*) while its latest register arrives later than
#   ROOTS_INSERTION;
# - a lane clock of ROOTS_LANE_CLOCKS loses strip chain buffers (delaybuf_*)
#   while that brings its strip register farthest from the partition's mean
#   register arrival nearer to it.
# Only the nets that the removals join are routed again. Setup and hold are
# repaired in the next stage.
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set block [ord::get_db_block]

proc clock_of {pin} {
    return [lmap found [get_property $pin clocks] { get_name $found }]
}

# Register clock pins of a clock, the partitions' pins left out
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        if {$clock in [clock_of $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "eco_roots.tcl: no register on $clock"
    }
    return $pins
}

proc arrivals {pins} {
    return [lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Partition's mean register arrival behind its clock pin, by the transition at the
# pin, from the lane's slow arrival table
set table {}
set file [open $::env(ROOTS_BLOCK_ARRIVAL)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> transition mean]} {
        error "eco_roots.tcl: unparsed line in $::env(ROOTS_BLOCK_ARRIVAL): $line"
    }
    lappend table $transition $mean
}
close $file
if {[llength $table] < 4} {
    error "eco_roots.tcl: $::env(ROOTS_BLOCK_ARRIVAL) holds fewer than two transitions"
}
proc partition_mean {clock} {
    global table
    foreach root [get_cells partition_clock_*] {
        set pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $root]/Y]] \
            -filter "direction == input"]
        if {$clock ni [clock_of $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        foreach {low low_mean} [lrange $table 0 end-2] {high high_mean} [lrange $table 2 end] {
            if {$slew >= $low && $slew <= $high} {
                return [expr {[get_property $pin arrival_max_rise] + $low_mean \
                    + ($slew - $low) / ($high - $low) * ($high_mean - $low_mean)}]
            }
        }
        error "eco_roots.tcl: the transition at [get_full_name $pin] is outside the partition's table"
    }
    error "eco_roots.tcl: no partition pin on $clock"
}

# Farthest strip register from the partition's mean, in ps
proc strip_spread {clock} {
    set mean [partition_mean $clock]
    set arrivals [arrivals [register_pins $clock]]
    return [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
}

# Clock path cells of a register, from the root: each cell's clock input is the
# input whose net is a clock net.
proc clock_path {pin} {
    global block
    set cells {}
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    while {1} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cells [linsert $cells 0 [$driver getName]]
        set iterm ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                    && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            error "eco_roots.tcl: [$driver getName] has no clock input"
        }
    }
    return $cells
}

# First chain buffer on the clock path of a clock's latest register, or ""
proc first_chain_buffer {clock patterns} {
    set latest ""
    set latest_arrival -1e30
    foreach pin [register_pins $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest $pin
        }
    }
    foreach cell [clock_path $latest] {
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                return $cell
            }
        }
    }
    return ""
}

# A buffer out: its loads join its input net, and both go
proc remove_buffer {name} {
    global block
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
        error "eco_roots.tcl: $name drives the port [$bterm getName]"
    }
    # The skew stage's delay buffers are marked do-not-touch; a load keeps its mark.
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

eco_start
set removed 0
foreach clock $::env(ROOTS_INSERTION_CLOCKS) {
    set latest [tcl::mathfunc::max {*}[arrivals [register_pins $clock]]]
    puts [format "eco_roots.tcl: %s latest register %.1f ps at SS" $clock $latest]
    while {$latest > $::env(ROOTS_INSERTION)} {
        set buffer [first_chain_buffer $clock {delaybuf_* balance_delay_*}]
        if {$buffer eq ""} {
            puts "eco_roots.tcl: $clock has no delay buffer left in front of its latest register"
            break
        }
        remove_buffer $buffer
        incr removed
        set latest [tcl::mathfunc::max {*}[arrivals [register_pins $clock]]]
        puts [format "eco_roots.tcl: %s without %s, latest register %.1f ps" $clock $buffer $latest]
    }
}
foreach clock $::env(ROOTS_LANE_CLOCKS) {
    set spread [strip_spread $clock]
    puts [format "eco_roots.tcl: %s strip register farthest from the partition's mean by %.1f ps at SS" \
        $clock $spread]
    while {1} {
        set buffer [first_chain_buffer $clock delaybuf_*]
        if {$buffer eq ""} {
            break
        }
        # Trial removal: the buffer goes back, under a new name, if the spread grows.
        set inst [$block findInst $buffer]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set input [[$inst findITerm A] getNet]
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        remove_buffer $buffer
        set new_spread [strip_spread $clock]
        if {$new_spread < $spread} {
            incr removed
            puts [format "eco_roots.tcl: %s without %s, farthest %.1f ps" $clock $buffer $new_spread]
            set spread $new_spread
            continue
        }
        set back [odb::dbInst_create $block $master ${buffer}_kept]
        set net [odb::dbNet_create $block ${buffer}_kept_net]
        $net setSigType CLOCK
        [$back findITerm A] connect $input
        [$back findITerm Y] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        $back setLocation $x $y
        $back setPlacementStatus PLACED
        puts [format "eco_roots.tcl: %s keeps %s (farthest %.1f ps without it)" $clock $buffer $new_spread]
        break
    }
}
puts "eco_roots.tcl: $removed delay buffers removed"
if {$removed == 0} {
    error "eco_roots.tcl: no delay buffer to remove"
}
global_connect

# Only the joined nets, and a buffer put back, change.
set changed [eco_legalize]
eco_route $changed 0
foreach clock [concat $::env(ROOTS_INSERTION_CLOCKS) $::env(ROOTS_LANE_CLOCKS)] {
    set arrivals [arrivals [register_pins $clock]]
    puts [format "eco_roots.tcl: %s routed, registers %.1f to %.1f ps at SS" $clock \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
