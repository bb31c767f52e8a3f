# Timing, size and utilization of a placed, clocked or routed database
source flow/load.tcl

# Clocks are ideal before the tree. Parasitics come from placement, from global
# routes, or from extraction once the design is routed.
set stage [file tail [file rootname $::env(INPUT)]]
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
if {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
} elseif {[file exists [file rootname $::env(INPUT)].spef]} {
    # Each corner reads the SPEF. Read once without a corner, it left the fast
    # corner's hold off signoff's (quad-10: -0.3 ps here, +3.75 ps in signoff).
    foreach corner $corners {
        read_spef -corner $corner [file rootname $::env(INPUT)].spef
    }
} else {
    estimate_parasitics -placement
}

set report [open $::env(OUTPUT) w]
set metrics [dict create]

# Unit of a register, from its hierarchical name
proc unit {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\.[^.]+$} $name -> prefix]} {
        return $prefix
    }
    return "(top)"
}

# Setup at the slow corner, hold at the fast one
dict set metrics wns_ps [format %.1f [sta::worst_slack -max -corner slow]]
dict set metrics tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
dict set metrics hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]]
dict set metrics hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]

# Worst paths, one per endpoint
puts $report "Worst setup paths at the slow corner (ps)"
puts $report [format "%8s  %-40s  %-60s  %s" slack unit startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $::env(REPORT_PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $report [format "%8.1f  %-40s  %-60s  %s" [get_property $path slack] [unit $end] \
        [get_full_name $start] [get_full_name $end]]
}
puts $report ""

# Known risks, each the worst path between the named registers or pins
puts $report "Watched paths (ps)"
foreach watch $::env(REPORT_WATCH) {
    lassign [split $watch :] label from through to
    set options {}
    if {$from ne "-"} { lappend options -from [get_cells $from] }
    if {$through ne "-"} { lappend options -through [get_pins $through] }
    if {$to ne "-"} { lappend options -to [get_cells $to] }
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$options] 0]
    if {$path eq ""} {
        puts $report [format "  %-20s no path" $label]
        continue
    }
    set slack [get_property $path slack]
    dict set metrics watch_${label}_ps [format %.1f $slack]
    puts $report [format "  %-20s %8.1f  %s -> %s" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

# Size
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create cells 0 taps 0 fill 0 macros 0 flops 0 buffers 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } else {
        set kind cells
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
dict set metrics placed_instances [dict get $counts cells]
dict set metrics flops [dict get $counts flops]
dict set metrics buffers [dict get $counts buffers]
dict set metrics taps [dict get $counts taps]
dict set metrics macros [dict get $counts macros]
dict set metrics slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
dict set metrics cell_area_um2 [format %.1f [dict get $areas cells]]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics utilization_pct [format %.1f [expr {100.0 * ([dict get $areas cells] + \
    [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
dict set metrics placement_legal [expr {[catch {check_placement}] ? "no" : "yes"}]

# Early routing estimate
# A few rounds against congestion are enough for a figure at placement.
if {$::env(REPORT_GLOBAL_ROUTE) && [string match 3_* $stage]} {
    set_routing_layers -signal $::env(REPORT_ROUTING_LAYERS)
    set_global_routing_layer_adjustment $::env(REPORT_ROUTING_LAYERS) 0.25
    sta::redirect_string_begin
    global_route -allow_congestion -verbose -congestion_iterations $::env(REPORT_ROUTE_ITERATIONS) \
        -congestion_report_file [file rootname $::env(OUTPUT)].congestion.rpt
    set route_log [sta::redirect_string_end]
    puts $route_log
    regexp -line {^Total.*/\s*(\d+)\s*$} $route_log -> overflow
    dict set metrics overflow $overflow
}

puts $report "Figures"
dict for {key value} $metrics {
    puts $report [format "  %-22s %s" $key $value]
}
puts $report ""

# Constraint checks
puts $report "check_setup"
sta::redirect_string_begin
check_setup -verbose
puts $report [sta::redirect_string_end]
close $report

set file [open [file rootname $::env(OUTPUT)].metrics w]
dict for {key value} $metrics {
    puts $file "$key $value"
}
close $file

write_def [file rootname $::env(OUTPUT)].def

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
