# sod_lane partition constraints for the func and shift modes (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sod_lane.sdc: unknown mode $mode"
}

# Lane clock
set lane_period [expr {$mode eq "func" ? 1000 : 5000}]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode pins
if {$mode eq "func"} {
    # Functional capture, so the scan muxes pass the data path.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode off, so the coefficient clock gate follows its enable.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift, so every flop loads from its chain.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode on, so the coefficient clock gate is held open while we shift.
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The window SRAM has a typical view only, so we widen its derate to 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The flow writes the quad's views of this partition with ::sdc_for_views set, which leaves the
# port driver out, because write_timing_model would add its delay to every arc.
if {!([info exists ::sdc_for_views] && $::sdc_for_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]

# South edge, ADC samples and phase code
set south_in [get_ports adc_sample*]
set south_out [get_ports {pi_code* pi_strobe}]
set_input_delay {*}$lane -max [expr {$mode eq "func" ? 415 : 0.4 * $lane_period}] $south_in
set_input_delay {*}$lane -min 0 $south_in
set_output_delay {*}$lane -max [expr {$mode eq "func" ? 465 : 0.4 * $lane_period}] $south_out
set_output_delay {*}$lane -min 0 $south_out

# North edge, LLRs, configuration and status
set north_in [get_ports cfg_*]
set north_out [get_ports {llr_* sts_*}]
set north_budget [expr {$mode eq "func" ? 600 : 0.4 * $lane_period}]
set_input_delay {*}$lane -max $north_budget $north_in
set_input_delay {*}$lane -min 0 $north_in
set_output_delay {*}$lane -max $north_budget $north_out
set_output_delay {*}$lane -min 0 $north_out

# Scan chains
set scan_budget [expr {($mode eq "func" ? 0.5 : 0.4) * $lane_period}]
set_input_delay {*}$lane -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$lane -min 0 [get_ports scan_in*]
set_output_delay {*}$lane -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$lane -min 0 [get_ports scan_out*]

# Lane reset
# lane_rst_n is asynchronous and feeds only the reset synchronizer, so we bound it to one lane period.
set_max_delay -ignore_clock_latency $lane_period -from [get_ports lane_rst_n]
# The synchronizer takes care of metastability, so the asynchronous reset needs no hold check.
set_false_path -hold -from [get_ports lane_rst_n]
