# Checks on the globally placed partition: constraints, macros and supplies
source flow/load.tcl
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Every warning while the SDC is read counts, since each one is an object it did not find.
utl::teeStringBegin
read_sdc $::env(TIMING_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[string match {*WARNING STA-*} $line]} {
        lappend failures "constraint: $line"
    }
}

# Unconstrained endpoints and the rest of check_setup
# An asynchronous input bounded by set_max_delay alone is listed by check_setup
# as missing an input delay, and its first flop as unconstrained. Such a pin
# passes here when a bounded path reaches it, as sign-off takes it.
proc bounded {name} {
    if {[llength [get_ports -quiet $name]]} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    } else {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    }
    foreach path $paths {
        if {abs([get_property $path slack]) < 1e6} {
            return 1
        }
    }
    return 0
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set warning ""
foreach line [split $setup_log "\n"] {
    if {[string match Warning* $line]} {
        set warning $line
        if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} {
            lappend failures "check_setup: $line"
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {missing set_input_delay|unconstrained endpoint} $warning]} {
        if {![bounded $name]} {
            lappend failures "check_setup: $name in '$warning'"
        }
    }
}

# Macros: placed and fixed, inside the core, on the grid, R0 or MY, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supplies: every supply pin on its net, and each net one connected grid
# Cells are not on rows yet, so the grid check takes the straps, rails and macros
# (-floorplanning) and the cells are checked by their connections.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply net $net: $message"
    }
}

# Verdict
set report [open $::env(OUTPUT).new w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CI PLACE FAIL: [llength $failures] problems" : "CI PLACE PASS"}]
close $report
puts [exec cat $::env(OUTPUT).new]
if {[llength $failures]} {
    exit 1
}
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
