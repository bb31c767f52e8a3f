# Kit views and the stage's input database
set_thread_count $::env(KIT_THREADS)
suppress_message STA 1212
suppress_message STA 1140

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEF) $::env(KIT_BLOCK_LEFS)] {
    read_lef $lef
}

# A script that writes views loads one corner, so that each view keeps its own corner's figures.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set kit_libs KIT_[string toupper $corner]_LIBS
    set block_libs KIT_BLOCK_[string toupper $corner]_LIBS
    foreach lib [concat $::env($kit_libs) $::env(KIT_SRAM_LIB) $::env($block_libs)] {
        read_liberty -corner $corner $lib
    }
}

if {[file extension $::env(INPUT)] eq ".v"} {
    read_verilog $::env(INPUT)
    link_design $::env(SYNTH_TOP)
} else {
    read_db $::env(INPUT)
}

source $::env(KIT_RC_TCL)
