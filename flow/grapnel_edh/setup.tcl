# ============================================================================
# setup.tcl : views, corners and paths of the top stages
# ============================================================================

source flow/common/views.tcl
source flow/grapnel_edh/targets.tcl

set build      $::env(BUILD_DIR)
set lane_views $::env(LANE_VIEWS)
set report_dir $build/reports
file mkdir $report_dir
set_thread_count 4

# The lane is timed by its own view at each corner
read_asap7_libs {L R} [dict create \
  ss [list $lane_views/edh_lane_ss.lib] \
  ff [list $lane_views/edh_lane_ff.lib]]
