# Writes a copy of a database with four delay cells ahead of one register's clock pin
source scripts/measure_common.tcl
measure_settings $::env(LEVEL) TIMING
set corners slow
source flow/load.tcl

# Any register will do, so we take the last one that the timer lists.
set register [lindex [get_cells -of_objects [lindex [all_registers -clock_pins] end]] 0]
set inst [sta::sta_to_db_inst $register]
lassign [$inst getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set pin [get_pins -of_objects $register -filter "name == CLK"]

# Filler takes the room that the delay cells need on a routed database.
remove_fillers
for {set i 0} {$i < 4} {incr i} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name late_clock_$i -net_name late_clock_net_$i
}
detailed_placement
write_db $::env(OUTPUT)
puts "four delay cells ahead of [get_full_name $pin] in $::env(OUTPUT)"
