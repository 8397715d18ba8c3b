# ============================================================================
# top_views.tcl : grapnel_edh abstract and one-corner Liberty view
# ============================================================================

set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set build      $::env(BUILD_DIR)
set lane_views $::env(LANE_VIEWS)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit        [string toupper $corner]
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
read_liberty $lane_views/edh_lane_$corner.lib

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------
read_db $build/6_final.odb
read_sdc flow/abstract/grapnel_edh.view.sdc
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $view_dir
write_timing_model -library_name grapnel_edh_$corner -cell_name grapnel_edh \
  $view_dir/grapnel_edh_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/grapnel_edh.lef
}
