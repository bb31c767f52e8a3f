# sod_lane taps and power grid
source flow/load.tcl

# Taps
# The floorplan has already cut the rows around each macro with its own halo.
tapcell -distance $::env(GRID_TAP_DISTANCE) \
    -tapcell_master $::env(GRID_TAP_CELL) -endcap_master $::env(GRID_TAP_CELL) \
    -halo_width_x 0 -halo_width_y 0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the partition's supply
# pins, where the quad's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Window SRAM
# Its supply pins are M4 bars across the macro, which the M5 straps above pick up.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
