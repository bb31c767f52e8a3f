# Plain constraints of one mode for chip integration, and the reference arrivals they rest on
regexp {_(func|shift)(?:_(slow|typical|fast)\.reference|\.sdc)$} $::env(OUTPUT) -> mode corner
if {$corner eq ""} {
    set corner slow
}
set corners [list $corner]
source flow/load.tcl

# Parasitics before the constraints, in the order signoff reads them, so that
# at_mean_arrival picks its reference register on the extracted layout
read_spef [file rootname $::env(INPUT)].spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Reference register of each clock and its early and late arrival at this corner
# OpenSTA counts a -max port delay from the late arrival at the reference pin
# and a -min delay from the early one, for inputs and outputs alike.
set references [dict create]
foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    if {[dict exists $references $clock] && [dict get $references $clock pin] ne [get_full_name $pin]} {
        error "handoff_sdc.tcl: $clock has two reference registers"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
        error "handoff_sdc.tcl: no clock arrival at [get_full_name $pin]"
    }
    dict set references $clock [dict create pin [get_full_name $pin] early $early late $late]
}
if {![dict size $references]} {
    error "handoff_sdc.tcl: the constraints name no reference register"
}

set reference_path [file rootname $::env(OUTPUT)]
if {[file extension $::env(OUTPUT)] eq ".sdc"} {
    set reference_path ${reference_path}_$corner
}
set file [open $reference_path.reference w]
puts $file "# clock, reference register pin, early and late arrival (ps), $mode mode, $corner corner"
dict for {clock reference} [lsort -stride 2 -index 0 $references] {
    dict with reference {
        puts $file [format "%s %s %.2f %.2f" $clock $pin $early $late]
        puts [format "%s %s %s: %s early %.2f ps, late %.2f ps" $mode $corner $clock $pin $early $late]
    }
}
close $file
if {[file extension $::env(OUTPUT)] ne ".sdc"} {
    exit
}

# Port slacks under the project's constraints, against which the hand-off check
# times the plain ones
set file [open [file rootname $::env(OUTPUT)].slack w]
set block [ord::get_db_block]
foreach port [get_ports *] {
    if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
        continue
    }
    puts $file "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file

# Endpoints that OpenSTA leaves unconstrained under the project's constraints. In
# shift, those behind a clock gate that test_mode holds open are among them, since
# OpenSTA passes no edge through such a gate.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set file [open [file rootname $::env(OUTPUT)].unconstrained w]
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        puts $file $name
    }
}
close $file

# The tool's own copy of the constraints, with every object named
set raw [file rootname $::env(OUTPUT)].raw.sdc
write_sdc -no_timestamp $raw
set file [open $raw]
set lines [split [string trimright [read $file]] \n]
close $file

# Port delays resolved to figures, one command for each group of ports that share them
set delay_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) (.*?)\s*-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set port_pattern {^(set_(?:input|output)_delay .*|set_load .*|set_driving_cell .*) \[get_ports \{([^\}]+)\}\]$}
set groups [dict create]
set body {}
foreach line $lines {
    if {[string match {*-reference_pin*} $line]} {
        if {![regexp $delay_pattern $line -> command delay clock_option clock options pin ports]} {
            error "handoff_sdc.tcl: can't read the line '$line'"
        }
        if {![dict exists $references $clock] || [dict get $references $clock pin] ne $pin} {
            error "handoff_sdc.tcl: $pin is not the reference register of $clock"
        }
        if {[regexp -- {-rise|-fall} $options] || ![regexp -- {-(min|max)} $options -> side]} {
            error "handoff_sdc.tcl: can't tell the side of '$line'"
        }
        set arrival [dict get $references $clock [expr {$side eq "max" ? "late" : "early"}]]
        if {$command eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
        }
        set line [format "%s %.2f %s %s %s" $command [expr {$delay + $arrival}] $clock_option $options $ports]
    }
    if {[regexp $port_pattern $line -> command port]} {
        if {![dict exists $groups $command]} {
            lappend body [list group $command]
        }
        dict lappend groups $command $port
    } else {
        lappend body [list line $line]
    }
}

# Generated header and the reference arrivals at every corner
set header {}
lappend header "# Constraints of [current_design] in the $mode mode for chip integration, written by"
lappend header "# flow/handoff_sdc.tcl from $::env(TIMING_SDC) and the routed database [file tail $::env(INPUT)]. Do not edit."
lappend header "#"
lappend header "# The project's constraints count each port budget from the clock's arrival at the register"
lappend header "# nearest the mean register arrival. Here that arrival, as OpenSTA takes it at SS on this layout"
lappend header "# (late for -max, early for -min), is added to every input delay and taken off every output"
lappend header "# delay. For another corner, add that corner's arrival less the SS one to each input delay of"
lappend header "# the clock and take it off each output delay (ps):"
lappend header "#"
lappend header [format "#   %-10s %-10s %9s %9s  %s" clock corner early late "reference register"]
foreach clock [lsort [dict keys $references]] {
    foreach other {slow typical fast} label {SS TT FF} {
        set file [open [file rootname $::env(OUTPUT)]_$other.reference]
        set found 0
        foreach entry [split [read $file] \n] {
            if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $entry -> name pin early late] && $name eq $clock} {
                lappend header [format "#   %-10s %-10s %9.2f %9.2f  %s" $clock $label $early $late $pin]
                set found 1
            }
        }
        close $file
        if {!$found} {
            error "handoff_sdc.tcl: the $other corner gives no arrival for $clock"
        }
    }
}

# Whole buses by their name and [*]
set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}
proc buses {ports} {
    set bits [dict create]
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
            dict incr bits $bus
        }
    }
    set names {}
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus] && [dict get $bits $bus] == [dict get $::bus_width $bus]} {
            if {"$bus\[*\]" ni $names} {
                lappend names "$bus\[*\]"
            }
        } else {
            lappend names $port
        }
    }
    return $names
}

set file [open $::env(OUTPUT).new w]
puts $file [join $header \n]
foreach item $body {
    lassign $item kind text
    if {$kind eq "group"} {
        puts $file "$text \[get_ports {[join [buses [dict get $groups $text]]]}\]"
    } elseif {[string match "current_design *" $text]} {
        puts $file "$text\nset_units -time ps -capacitance fF"
    } else {
        puts $file $text
    }
}
close $file
file delete $raw
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
