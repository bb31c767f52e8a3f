# Edits of a plan from balance_plan.py: a size for a cell, or pads in front of a pin.
# Scheduled buffers are marked dont_touch, which also bars a swap, so the mark is
# lifted for the swap and put back.
proc apply_plan {path pad_buffer} {
    set db [ord::get_db]
    set swaps 0
    set pads 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(#|$)} $line]} {
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            swap {
                lassign $fields kind name master
                set inst [db_inst [get_cells $name]]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [$db findMaster $master]
                $inst setDoNotTouch $kept
                incr swaps
            }
            pad {
                lassign $fields kind pin_name count
                set pin [get_pins $pin_name]
                lassign [[db_inst [get_cells -of_objects $pin]] getLocation] x y
                for {set i 0} {$i < $count} {incr i} {
                    set net [get_full_name [get_nets -of_objects $pin]]
                    insert_buffer -buffer_cell $pad_buffer -net $net -load_pins $pin \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name balance_pad_ -net_name balance_pad_net_
                    incr pads
                }
            }
            default {
                close $file
                error "balance_apply.tcl: unparsed line in $path: $line"
            }
        }
    }
    close $file
    puts "balance_apply.tcl: $path, $swaps cells resized, $pads pads"
}
