# Vt swaps of the slew repair, on the routed database before extraction
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $::env(BUILD_DIR)/5_2_eco.swaps]
foreach line [split [read $channel] \n] {
    if {[regexp {^#|^\s*$} $line]} {
        continue
    }
    lassign $line name master twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco_apply.tcl: $name is not a $master in $::env(INPUT)"
    }
    $inst swapMaster [$db findMaster $twin]
    puts "eco_apply.tcl: $name $master -> $twin"
}
close $channel
write_db $::env(OUTPUT)
