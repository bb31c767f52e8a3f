# Netlist of the routed level without its physical-only cells
set corners slow
source flow/load.tcl

# Fill, tap and decap cells have no signal pin.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal_pins [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {![llength $signal_pins]} {
        dict incr physical [$master getName]
    }
}
dict for {name count} [lsort -stride 2 -index 0 $physical] {
    puts "left out $count instances of $name"
}

write_verilog -remove_cells [dict keys $physical] $::env(OUTPUT)
