# Slew repair on the routed database
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Timing reads the extracted parasitics only through a SPEF.
set base [file rootname $::env(OUTPUT)]
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $base.spef
read_spef $base.spef
report_worst_slack -max
report_worst_slack -min

# Pins within the margin of their slew limit, worst first
proc near_limit {file margin} {
    report_check_types -max_slew -max_count $::env(ECO_MAX_PINS) > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)$} \
                $line -> pin limit slew slack]} {
            close $channel
            error "eco_find.tcl: unparsed line in $file: $line"
        }
        if {$slack < $limit * $margin / 100.0} {
            lappend pins $pin $limit $slew
        }
    }
    close $channel
    return $pins
}
set pins [near_limit $base.before.rpt $::env(ECO_SLEW_MARGIN)]
puts "eco_find.tcl: [expr {[llength $pins] / 3}] pins within $::env(ECO_SLEW_MARGIN)% of their slew limit"

# An LVT driver takes its SLVT twin, which has the same outline and pins, so
# no wire moves and the routed database stays clean.
set db [ord::get_db]
set block [ord::get_db_block]
set swaps {}
foreach {pin limit slew} $pins {
    set driver NULL
    set found [get_pins -quiet $pin]
    if {[llength $found] == 1} {
        set driver [[[sta::sta_to_db_pin $found] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        puts "eco_find.tcl: $pin ($slew ps) is a port or driven by one, left as it is"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_L$} $master {_SL} twin] || [$db findMaster $twin] eq "NULL"} {
        puts "eco_find.tcl: $pin ($slew ps) is driven by [$inst getName] ($master), which has no SLVT twin"
        continue
    }
    if {[dict exists $swaps [$inst getName]]} {
        continue
    }
    $inst swapMaster [$db findMaster $twin]
    dict set swaps [$inst getName] [list $master $twin $pin $slew]
}

# Slew and slack after the swaps, on the same parasitics
set left [near_limit $base.after.rpt 0]
puts "eco_find.tcl: [dict size $swaps] drivers swapped, [expr {[llength $left] / 3}] pins still over their limit"
report_worst_slack -max
report_worst_slack -min

set channel [open $::env(OUTPUT) w]
puts $channel "# instance, master, new master, pin, slew before (ps)"
dict for {name swap} $swaps {
    puts $channel [list $name {*}$swap]
}
close $channel
