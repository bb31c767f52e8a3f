# Global placement
source flow/load.tcl
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# A port buffer joins the guide of the register behind it, so that it stays by its pin.
foreach group [$block getGroups] {
    foreach buffer [get_cells -filter "ref_name == BUFx2_ASAP7_75t_L" {input* output*}] {
        set inst [$block findInst [get_full_name $buffer]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term isInputSignal] != [string match output* [$inst getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[$other getInst] getGroup] eq $group} {
                    $group addInst $inst
                    break
                }
            }
        }
    }
}

set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$options

# Guides steer global placement only. Repair buffers join no group, and the
# legalizer keeps every other cell out of a region, so they go now.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Legal placement, so that scan stitching and the floorplan check see the cells
# on their rows. Global placement lets a few cells spill into the macros' halos.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
