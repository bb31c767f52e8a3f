# Timing view of a routed partition at one corner, and its mean register arrival
regexp {_(slow|typical|fast)\.lib$} $::env(OUTPUT) -> corner
set corners [list $corner]
source flow/load.tcl

# Views are written without the port driver, which write_timing_model would add to every arc.
set sdc_for_views 1
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef [file rootname $::env(INPUT)].spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_TOP)_$corner -cell_name $::env(ABSTRACT_TOP) $::env(OUTPUT)

# The level above balances its own sinks of this clock to the mean arrival at our
# registers, counted from the clock pin.
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    error "abstract_lib.tcl: no clocked register"
}
set file [open [file rootname $::env(OUTPUT)].arrival w]
puts $file [format %.1f [expr {$sum / $count}]]
close $file
puts "mean register arrival at $corner: [format %.1f [expr {$sum / $count}]] ps over $count registers"
