# Detailed routing
source flow/load.tcl

# The router is most of the flow's time, so it gets more threads than the other
# stages. Its result repeats only at the same count.
set_thread_count $::env(DETAIL_THREADS)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
    error "detail_route.tcl: the input database has no global routes"
}

detailed_route -output_drc [file rootname $::env(OUTPUT)].drc.rpt \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -or_seed 1 -verbose 1

check_antennas
write_db $::env(OUTPUT)
