# sod_quad taps and power grid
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

# Standard-cell grid and mesh
# Rails and M5/M6 straps for the top's own rows, M7 straps across the whole
# core, and an M8/M9 mesh above. Over the partitions the strip is the only place
# for horizontal signals, so the top's M6 straps are twice as far apart as the
# partitions' own. The deck wants wider spacing between V6 and between V8 cuts
# than pdngen's default arrays.
# The chip's bumps feed M9 only under their pads, 50 um apart for each rail, and
# the deck caps M8 and M9 at 2 um wide, so both layers carry a stripe of each
# rail every 5.6 um. With one every 25 um the bumps left 6.5% of drop (quad-13).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lane partitions
# Their supply pins are the M6 straps, which the M7 straps above pick up.
define_pdn_grid -name lanes -macro -cells sod_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# LLR SRAMs
# Each SRAM draws its whole current near the die's north edge, where the top's own
# straps are twice as far apart as the partitions'. It gets M5, M6 and M7 straps of
# its own, at a quarter of the top's M6 and M7 pitch, which land on the M8 strap above it.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
