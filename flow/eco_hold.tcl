# Clock slew and hold on the routed database after the strip balance
#
# The balance stage resizes and pads strip clock branches, repairs hold in the
# same session and routes the changed nets. Its session times the new and
# changed clock wires without their parasitics, and a reroute can take a leaf net
# a long way round. In quad-14 the leaf buffer of a net with registers on both
# sides of LLR SRAM 2 was resized, and the reroute took the net round the SRAM's
# south end: 78.6 um of wire for 21 pins, 79.8 ps of slew at typical on the nine
# registers west of the SRAM (signoff's limit is 60 ps), and -15.1 ps of hold at
# FF into them. This stage gives each leaf net with a register clock pin over
# ROUTED_CLOCK_SLEW at typical a copy of its buffer beside those registers, fed
# from the same parent net, then repairs hold on the extracted wires and routes
# the changed nets.
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
report_worst_slack -max
report_worst_slack -min

# Lane-clock inputs against the whole lane clock's mean
# As in the balance stage, every input on a lane clock starts earlier by the
# strip's lead over the partition's mean, the largest over the corners of the
# balance stage's checking round, so that flat timing keeps the hold margin too.
set checking $::env(BUILD_DIR)/$::env(ROUTED_BALANCE_STAGE).round[expr {$::env(BALANCE_ROUNDS) + 1}]
set leads [dict create]
foreach corner {slow typical fast} {
    set file [open $checking.$corner.means]
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^(\S+)\t(\d+)\t([-0-9.]+)\t([-0-9.]+)$} $line -> clock strip_count strip_mean partition_mean]} {
            error "eco_hold.tcl: unparsed line in $checking.$corner.means: $line"
        }
        set lead [expr {max(0.0, $strip_mean - $partition_mean)}]
        if {![dict exists $leads $clock] || $lead > [dict get $leads $clock]} {
            dict set leads $clock $lead
        }
    }
    close $file
}
if {[dict size $leads] != [llength $::env(ROUTED_LANE_CLOCKS)]} {
    error "eco_hold.tcl: $checking gives means for [dict keys $leads], not for $::env(ROUTED_LANE_CLOCKS)"
}

set lane_inputs [dict create]
dict for {pin keys} $::clock_arrival::referenced {
    foreach key [dict keys $keys] {
        set clock [get_name [string range $key 0 [expr {[string last , $key] - 1}]]]
        if {[dict exists $leads $clock]} {
            dict lappend lane_inputs $clock [get_full_name $pin]
        }
    }
}
dict for {clock lead} $leads {
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1 || ![dict exists $lane_inputs $clock]} {
        error "eco_hold.tcl: $clock has [llength $references] reference registers and no port delay to move"
    }
    set ports [get_ports [dict get $lane_inputs $clock]]
    set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $references 0]) \
        -min [format %.2f [expr {-$lead}]] $ports
    puts [format "eco_hold.tcl: %d inputs of %s start %.1f ps earlier for hold repair" [llength $ports] $clock $lead]
}

# Slew and split leaf nets
set table [file rootname $::env(OUTPUT)].slew
if {[catch {exec env CLOCK_SLEW_TABLE=$table openroad -no_init -no_splash -exit -threads 1 flow/clock_slew.tcl \
        > $table.log 2>@1} message]} {
    error "eco_hold.tcl: the slew session failed: $message (log $table.log)"
}
set over [dict create]
set file [open $table]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+)\t(\S+)\t([0-9.]+)$} $line -> net inst slew]} {
        error "eco_hold.tcl: unparsed line in $table: $line"
    }
    dict lappend over $net $inst
}
close $file
puts "eco_hold.tcl: [dict size $over] leaf nets with clock pins over $::env(ROUTED_CLOCK_SLEW) ps at typical"

set block [ord::get_db_block]
eco_start
dict for {name far} $over {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
        error "eco_hold.tcl: $name has no buffer to copy"
    }
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }

    set x 0
    set y 0
    foreach inst_name $far {
        lassign [[$block findInst $inst_name] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    lassign [$driver getLocation] driver_x driver_y

    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block ${name}_split]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [$input getNet]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
        }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set to_copy [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        set to_driver [expr {abs($inst_x - $driver_x) + abs($inst_y - $driver_y)}]
        if {$to_copy < $to_driver} {
            $iterm disconnect
            $iterm connect $copy_net
            incr moved
        }
    }
    puts "eco_hold.tcl: $name, [llength $far] pins over, $moved sinks moved to [$copy getName]"
}
global_connect

# Hold repair
# The split nets and the parent nets that gained a pin are timed without their
# wires here, which the 5 ps margin covers.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
set changed [eco_legalize]
puts "eco_hold.tcl: [dict size $changed] cells new, resized or moved"

# The router stopped with DRT-1231 at the pins of ROUTED_ACCESS_PINS before, on
# nets that nothing near them had changed, so their cells' nets and neighbours
# are routed again with the changed cells'.
foreach pin [regexp -all -inline {\S+} $::env(ROUTED_ACCESS_PINS)] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] eq "NULL"} {
        error "eco_hold.tcl: no cell $name for the access pin $pin"
    }
    dict set changed $name 1
}

# Routing
# A router that stops with DRT-1231 twice can leave violations behind its
# retries. Every signal wire, and every clock wire of this ECO, is then routed
# again on the global routes.
if {[catch {eco_route $changed $::env(ROUTED_NEIGHBOUR_REACH)} message]} {
    puts "eco_hold.tcl: $message; every signal net is routed again"
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]
                && ([$net getSigType] ne "CLOCK" || [dict exists $eco_rerouted [$net getName]])} {
            odb::dbWire_destroy $wire
        }
    }
    set base [file rootname $::env(OUTPUT)]
    set_thread_count $::env(DETAIL_THREADS)
    detailed_route -output_drc $base.drc.rpt -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -or_seed 1 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations != 0} {
        error "eco_hold.tcl: the router left $violations violations"
    }
    set_thread_count $::env(KIT_THREADS)
    check_antennas
    write_db $::env(OUTPUT)
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    write_spef $base.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $base.spef
    }
}
report_worst_slack -max
report_worst_slack -min
