# ============================================================================
# detail_route.tcl : lane detailed route
# ============================================================================

source flow/common/views.tcl
source $::env(TARGETS)

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 8

read_db $build/5_1_grt.odb

set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
# The router stops after its sixth iteration. Past the fifth, the last 20
# to 40 markers (shorts and spacing on M2 to M5) fell by a few in each
# iteration of 5 to 10 minutes.
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $build/5_2_maze.log \
    -droute_end_iter 6 \
    -verbose 1

write_db $build/5_2_route.odb
