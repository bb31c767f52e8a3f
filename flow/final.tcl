# Final database, DEF, netlist and extracted parasitics
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Extraction drops the router's patches from the wires, so the database and the
# DEF are written before it.
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd ${base}_power.v

# The kit has one set of extraction rules for every corner.
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $base.spef

report_worst_slack -max
report_worst_slack -min
report_tns
