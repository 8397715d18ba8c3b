name,figure,value
edh_lane,bench_cycles,6144
edh_lane,bench_mpixel_per_s,4251.7
edh_lane,bench_workload_end_ns,7631.7
edh_lane,bench_workload_start_ns,396.8
edh_lane,cell_area_um2,2653.82
edh_lane,core_area_um2,7863.4
edh_lane,die_area_um2,7912.86
edh_lane,excepted_endpoints,0
edh_lane,exceptions,2
edh_lane,hold_slack_ns,0.010153
edh_lane,period_ns,1.176
edh_lane,power_mw,20.0496
edh_lane,setup_slack_ns,0.103513
edh_lane,synth_cells,16019
edh_lane,timed_endpoints,13312
edh_lane,wire_length_um,113867
edh_lane_eco,bench_cycles,6144
edh_lane_eco,bench_mpixel_per_s,4251.7
edh_lane_eco,bench_workload_end_ns,7631.7
edh_lane_eco,bench_workload_start_ns,396.8
edh_lane_eco,cell_area_um2,2659.9
edh_lane_eco,core_area_um2,7863.4
edh_lane_eco,die_area_um2,7912.86
edh_lane_eco,eco_cells_changed,43
edh_lane_eco,excepted_endpoints,0
edh_lane_eco,exceptions,2
edh_lane_eco,hold_slack_ns,0.009404
edh_lane_eco,period_ns,1.176
edh_lane_eco,power_mw,20.0582
edh_lane_eco,setup_slack_ns,0.105707
edh_lane_eco,synth_cells,16159
edh_lane_eco,timed_endpoints,13332
edh_lane_eco,wire_length_um,114475
grapnel_edh,bench_cycles,6144
grapnel_edh,bench_mpixel_per_s,4251.7
grapnel_edh,bench_workload_end_ns,7631.7
grapnel_edh,bench_workload_start_ns,396.8
grapnel_edh,cell_area_um2,214.443
grapnel_edh,core_area_um2,57232.9
grapnel_edh,die_area_um2,58301.3
grapnel_edh,excepted_endpoints,344
grapnel_edh,exceptions,22
grapnel_edh,hold_slack_ns,0.011356
grapnel_edh,max_delays_ns,1.176
grapnel_edh,period_ns,1.176
grapnel_edh,power_mw,100.873
grapnel_edh,setup_slack_ns,0.076347
grapnel_edh,synth_cells,858
grapnel_edh,timed_endpoints,1732
grapnel_edh,wire_length_um,68909.1
grapnel_edh_eco,bench_cycles,6144
grapnel_edh_eco,bench_mpixel_per_s,4251.7
grapnel_edh_eco,bench_workload_end_ns,7631.7
grapnel_edh_eco,bench_workload_start_ns,396.8
grapnel_edh_eco,cell_area_um2,214.443
grapnel_edh_eco,core_area_um2,57232.9
grapnel_edh_eco,die_area_um2,58301.3
grapnel_edh_eco,excepted_endpoints,344
grapnel_edh_eco,exceptions,22
grapnel_edh_eco,hold_slack_ns,0.011356
grapnel_edh_eco,max_delays_ns,1.176
grapnel_edh_eco,period_ns,1.176
grapnel_edh_eco,power_mw,100.915
grapnel_edh_eco,setup_slack_ns,0.074986
grapnel_edh_eco,synth_cells,858
grapnel_edh_eco,timed_endpoints,1732
grapnel_edh_eco,wire_length_um,68909.1
