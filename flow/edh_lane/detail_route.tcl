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
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $build/5_2_maze.log \
    -droute_end_iter 64 \
    -verbose 1

write_db $build/5_2_route.odb
