# sod_quad constraints for the func and shift modes (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sod_quad.sdc: unknown mode $mode"
}
set lanes {0 1 2 3}

# Lane clocks
set lane_period [expr {$mode eq "func" ? 1000 : 5000}]
foreach n $lanes {
    create_clock -name lane${n}_clk -period $lane_period [get_ports lane${n}_clk]
    set_clock_uncertainty -setup 30 [get_clocks lane${n}_clk]
    set_clock_uncertainty -hold 8 [get_clocks lane${n}_clk]
}

# Core clock
set core_period [expr {$mode eq "func" ? 1000 : 5000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock
# In func the fabric divides core_clk by two, so reg_clk is a generated clock at its own port and its
# paths to and from core_clk are timed. In shift it is an independent 200 MHz clock like the others.
if {$mode eq "func"} {
    set reg_period 2000
    create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 [get_ports reg_clk]
} else {
    set reg_period 5000
    create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
}
set_clock_uncertainty -setup 60 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# A path between reg_clk and core_clk rests on a register clock edge at either end, so it takes the
# register clock's 60 ps of setup uncertainty in both directions. Alone, the clock's own value would
# reach only the paths that reg_clk captures, since the capturing clock's uncertainty is the one
# applied. Hold keeps its 8 ps.
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
    set_clock_uncertainty -setup 60 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode pins
if {$mode eq "func"} {
    # Functional capture, so the scan muxes pass the data path.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode off, so every clock gate follows its enable.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift, so every flop loads from its chain.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode on, so every clock gate is held open while we shift.
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The LLR buffer SRAMs have a typical view only, so we widen their derate to 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# South edge, ADC samples and phase code of each lane
foreach n $lanes {
    set lane [at_mean_arrival lane${n}_clk]
    set adc [get_ports lane${n}_adc_sample*]
    set phase [get_ports "lane${n}_pi_code* lane${n}_pi_strobe"]
    set_input_delay {*}$lane -max [expr {$mode eq "func" ? 350 : 0.4 * $lane_period}] $adc
    set_input_delay {*}$lane -min 0 $adc
    set_output_delay {*}$lane -max [expr {$mode eq "func" ? 400 : 0.4 * $lane_period}] $phase
    set_output_delay {*}$lane -min 0 $phase
}

# North edge, LLR stream
set core [at_mean_arrival core_clk]
set stream_budget [expr {$mode eq "func" ? 500 : 0.4 * $core_period}]
set_input_delay {*}$core -max $stream_budget [get_ports llr_tready]
set_input_delay {*}$core -min 0 [get_ports llr_tready]
set_output_delay {*}$core -max $stream_budget [get_ports {llr_tvalid llr_tdata* llr_tid* llr_tlast}]
set_output_delay {*}$core -min 0 [get_ports {llr_tvalid llr_tdata* llr_tid* llr_tlast}]

# North edge, AXI4-Lite registers
set reg [at_mean_arrival reg_clk]
set csr_in [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready
    csr_arvalid csr_araddr* csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid
    csr_rdata* csr_rresp*}]
set csr_budget [expr {$mode eq "func" ? 900 : 0.4 * $reg_period}]
set_input_delay {*}$reg -max $csr_budget $csr_in
set_input_delay {*}$reg -min 0 $csr_in
set_output_delay {*}$reg -max $csr_budget $csr_out
set_output_delay {*}$reg -min 0 $csr_out

# Scan chains, each on its own clock
# Bits 8N to 8N+7 run through lane N's partition and 32+2N and 33+2N through its strip. Bits 40 to 45
# are core_clk chains and 46 and 47 reg_clk chains.
proc scan_delays {clock budget bits} {
    set chain_in {}
    set chain_out {}
    foreach bit $bits {
        lappend chain_in [get_ports "scan_in\[$bit\]"]
        lappend chain_out [get_ports "scan_out\[$bit\]"]
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $chain_in
    set_input_delay {*}$outside -min 0 $chain_in
    set_output_delay {*}$outside -max $budget $chain_out
    set_output_delay {*}$outside -min 0 $chain_out
}

set scan_share [expr {$mode eq "func" ? 0.5 : 0.4}]
foreach n $lanes {
    set bits [list [expr {32 + 2 * $n}] [expr {33 + 2 * $n}]]
    for {set bit [expr {8 * $n}]} {$bit < 8 * $n + 8} {incr bit} {
        lappend bits $bit
    }
    scan_delays lane${n}_clk [expr {$scan_share * $lane_period}] $bits
}
scan_delays core_clk [expr {$scan_share * $core_period}] {40 41 42 43 44 45}
scan_delays reg_clk [expr {$scan_share * $reg_period}] {46 47}

# Resets
foreach n $lanes {
    # lane${n}_rst_n is asynchronous and feeds only reset synchronizers on its lane clock, here and
    # in the partition, so we bound it to one lane period.
    set_max_delay -ignore_clock_latency $lane_period -from [get_ports lane${n}_rst_n]
    # The reset synchronizers take care of metastability, so the lane reset needs no hold check.
    set_false_path -hold -from [get_ports lane${n}_rst_n]
}
# core_rst_n is asynchronous and feeds only core_clk reset synchronizers, so we bound it to one
# core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The reset synchronizers take care of metastability, so the core reset needs no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asynchronous and feeds only the reg_clk reset synchronizer, so we bound it to one
# register period.
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# The reset synchronizer takes care of metastability, so the register reset needs no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings
# The four lane clocks are asynchronous to each other and to core_clk and reg_clk. We time no path
# between them as if it were synchronous, and give each crossing one period of its destination clock
# instead, with no hold check. Every path below ends on a synchronizer's first stage or on a register
# that only loads held data once a synchronizer has seen it settle.
set lane_clocks [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]

# The LLR words cross inside each two-clock SRAM. Its Liberty has no arc from wclk to rdata_out, so
# its write-to-read paths need no exception, and the read side fetches a word only after the Gray
# count has shown it written.

# Lane to core, into the LLR buffers' read sides
set lane_to_core [get_cells {*u_write_count_sync.meta* *u_write_state_sync.meta*
    *u_codeword_answer_sync.meta* *u_drop_sync.meta*}]
# The Gray readable-word count, the clear handshake, the CW_BEATS answer and the drop toggle are
# synchronized into core_clk. One core period keeps the Gray bits within one sampling edge.
set_max_delay -ignore_clock_latency $core_period -from $lane_clocks -to $lane_to_core
# Two-flop synchronizers, so the lane-to-core entry needs no hold check.
set_false_path -hold -from $lane_clocks -to $lane_to_core
# Each slot's skip count is written two lane cycles before the slot's first word is counted over,
# and the read side loads it only after the Gray count has shown that word.
set_max_delay -ignore_clock_latency $core_period -from [get_cells *g_slot*skips*] -to [get_clocks core_clk]
# The skip counts hold still while they are read, so no hold check is needed.
set_false_path -hold -from [get_cells *g_slot*skips*] -to [get_clocks core_clk]

# Core to lane, into the LLR buffers' write sides
set core_to_lane [get_cells {*u_read_free_sync.meta* *u_read_state_sync.meta*
    *u_codeword_request_sync.meta*}]
# The Gray read pointer, the clear handshake and the CW_BEATS request are synchronized into each
# lane clock. One lane period keeps the Gray bits within one sampling edge.
set_max_delay -ignore_clock_latency $lane_period -from [get_clocks core_clk] -to $core_to_lane
# Two-flop synchronizers, so the core-to-lane entry needs no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane
# The CW_BEATS copy is held from before the request toggles until the answer has come back, and
# the write side loads it only when its synchronized request differs from its answer.
set_max_delay -ignore_clock_latency $lane_period -from [get_cells *codeword_held*] -to $lane_clocks
# The CW_BEATS copy holds still while it is loaded, so no hold check is needed.
set_false_path -hold -from [get_cells *codeword_held*] -to $lane_clocks

# Register to lane, into the lane bridges' lane sides
set reg_to_lane [get_cells {*u_config_request_sync.meta* *u_status_answer_sync.meta*}]
# The configuration request and the status answer of each four-phase handshake are synchronized
# into the lane clock.
set_max_delay -ignore_clock_latency $lane_period -from [get_clocks reg_clk] -to $reg_to_lane
# Two-flop synchronizers, so the register-to-lane entry needs no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to $reg_to_lane
set config_held [get_cells {*config_held* *tap_load_held* *level_load_held*}]
# The held configuration and its load flags are written at launch, before the request rises, and
# stay until the answer returns. The lane side loads them when the synchronized request rises.
set_max_delay -ignore_clock_latency $lane_period -from $config_held -to $lane_clocks
# The held configuration holds still while it is loaded, so no hold check is needed.
set_false_path -hold -from $config_held -to $lane_clocks

# Lane to register, into the lane bridges' register sides
set lane_to_reg [get_cells {*u_config_answer_sync.meta* *u_status_request_sync.meta*
    *u_bridge*u_lane_state_sync.meta*}]
# The configuration answer, the status request and the lane's synchronized reset state, which
# decides SLVERR, are synchronized into reg_clk.
set_max_delay -ignore_clock_latency $reg_period -from $lane_clocks -to $lane_to_reg
# Two-flop synchronizers, so the lane-to-register entry needs no hold check.
set_false_path -hold -from $lane_clocks -to $lane_to_reg
# The status snapshot is written when the request rises and stays until the answer returns. The
# register side copies it when the synchronized request rises.
set_max_delay -ignore_clock_latency $reg_period -from [get_cells *status_snapshot*] -to [get_clocks reg_clk]
# The snapshot holds still while it is copied, so no hold check is needed.
set_false_path -hold -from [get_cells *status_snapshot*] -to [get_clocks reg_clk]
