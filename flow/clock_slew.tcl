# Register clock pins over a slew at the typical corner, for eco_split.tcl
set corners {typical}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef -corner typical [file rootname $::env(INPUT)].spef

set file [open $::env(CLOCK_SLEW_TABLE) w]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ROUTED_CLOCK_SLEW)} {
        set iterm [sta::sta_to_db_pin $pin]
        puts $file [format "%s\t%s\t%.1f" [[$iterm getNet] getName] [[$iterm getInst] getName] $slew]
    }
}
close $file
