# Abstract of a placed partition for the level above
source flow/load.tcl
set block [ord::get_db_block]

# The partition owns M1 to M5 over its whole area. Before routing, M3 and M4 are
# still empty, so we block them too, or the level above would route through.
set die [$block getDieArea]
foreach name $::env(ABSTRACT_BLOCKED_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
