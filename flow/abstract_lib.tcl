# Timing view of a placed partition at one corner
regexp {_(slow|typical|fast)\.lib$} $::env(OUTPUT) -> corner
set corners [list $corner]
source flow/load.tcl

# Views are written without the port driver, which write_timing_model would add to every arc.
set sdc_for_views 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_TOP)_$corner -cell_name $::env(ABSTRACT_TOP) $::env(OUTPUT)
