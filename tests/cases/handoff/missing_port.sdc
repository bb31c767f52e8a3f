# Appended to the lane's func constraints: a port and a register that the lane does not have
set_input_delay 600 -clock [get_clocks {lane_clk}] -max -add_delay [get_ports {adc_sample_msb}]
set_false_path -hold -from [get_cells {u_ffe.sample_spare_reg}]
