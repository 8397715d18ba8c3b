name,figure,value
edh_lane,bench_cycles,6144
edh_lane,bench_mpixel_per_s,4251.7
edh_lane,bench_workload_end_ns,7631.7
edh_lane,bench_workload_start_ns,396.8
edh_lane,cell_area_um2,2852.66
edh_lane,core_area_um2,7863.4
edh_lane,die_area_um2,7912.86
edh_lane,excepted_endpoints,0
edh_lane,exceptions,2
edh_lane,hold_slack_ns,0.011704
edh_lane,period_ns,1.176
edh_lane,power_mw,20.2679
edh_lane,setup_slack_ns,0.187896
edh_lane,synth_cells,16019
edh_lane,timed_endpoints,13508
edh_lane,wire_length_um,118636
edh_lane_eco,bench_cycles,6144
edh_lane_eco,bench_mpixel_per_s,4251.7
edh_lane_eco,bench_workload_end_ns,7631.7
edh_lane_eco,bench_workload_start_ns,396.8
edh_lane_eco,cell_area_um2,2858.74
edh_lane_eco,core_area_um2,7863.4
edh_lane_eco,die_area_um2,7912.86
edh_lane_eco,eco_cells_changed,43
edh_lane_eco,excepted_endpoints,0
edh_lane_eco,exceptions,2
edh_lane_eco,hold_slack_ns,0.011704
edh_lane_eco,period_ns,1.176
edh_lane_eco,power_mw,20.2802
edh_lane_eco,setup_slack_ns,0.186338
edh_lane_eco,synth_cells,16159
edh_lane_eco,timed_endpoints,13528
edh_lane_eco,wire_length_um,119309
edh_lane_eco_g1000,bench_cycles,6144
edh_lane_eco_g1000,bench_mpixel_per_s,5000
edh_lane_eco_g1000,bench_workload_end_ns,6548.5
edh_lane_eco_g1000,bench_workload_start_ns,396.8
edh_lane_eco_g1000,cell_area_um2,2858.74
edh_lane_eco_g1000,core_area_um2,7863.4
edh_lane_eco_g1000,die_area_um2,7912.86
edh_lane_eco_g1000,eco_cells_changed,43
edh_lane_eco_g1000,excepted_endpoints,0
edh_lane_eco_g1000,exceptions,2
edh_lane_eco_g1000,hold_slack_ns,0.011704
edh_lane_eco_g1000,period_ns,1
edh_lane_eco_g1000,power_mw,22.6691
edh_lane_eco_g1000,setup_slack_ns,0.010338
edh_lane_eco_g1000,synth_cells,16159
edh_lane_eco_g1000,timed_endpoints,13528
edh_lane_eco_g1000,wire_length_um,119309
edh_lane_g1000,bench_cycles,6144
edh_lane_g1000,bench_mpixel_per_s,5000
edh_lane_g1000,bench_workload_end_ns,6548.5
edh_lane_g1000,bench_workload_start_ns,396.8
edh_lane_g1000,cell_area_um2,2852.66
edh_lane_g1000,core_area_um2,7863.4
edh_lane_g1000,die_area_um2,7912.86
edh_lane_g1000,excepted_endpoints,0
edh_lane_g1000,exceptions,2
edh_lane_g1000,hold_slack_ns,0.011704
edh_lane_g1000,period_ns,1
edh_lane_g1000,power_mw,22.6548
edh_lane_g1000,setup_slack_ns,0.011896
edh_lane_g1000,synth_cells,16019
edh_lane_g1000,timed_endpoints,13508
edh_lane_g1000,wire_length_um,118636
edh_lane_mask,bench_cycles,6144
edh_lane_mask,bench_mpixel_per_s,4251.7
edh_lane_mask,bench_workload_end_ns,7631.7
edh_lane_mask,bench_workload_start_ns,396.8
edh_lane_mask,cell_area_um2,2858.74
edh_lane_mask,core_area_um2,7863.4
edh_lane_mask,die_area_um2,7912.86
edh_lane_mask,eco_cells_changed,0
edh_lane_mask,excepted_endpoints,0
edh_lane_mask,exceptions,2
edh_lane_mask,hold_slack_ns,0.011502
edh_lane_mask,period_ns,1.176
edh_lane_mask,power_mw,20.2824
edh_lane_mask,setup_slack_ns,0.185963
edh_lane_mask,synth_cells,16197
edh_lane_mask,timed_endpoints,13536
edh_lane_mask,wire_length_um,120093
edh_lane_mask_g1000,bench_cycles,6144
edh_lane_mask_g1000,bench_mpixel_per_s,5000
edh_lane_mask_g1000,bench_workload_end_ns,6548.5
edh_lane_mask_g1000,bench_workload_start_ns,396.8
edh_lane_mask_g1000,cell_area_um2,2858.74
edh_lane_mask_g1000,core_area_um2,7863.4
edh_lane_mask_g1000,die_area_um2,7912.86
edh_lane_mask_g1000,eco_cells_changed,0
edh_lane_mask_g1000,excepted_endpoints,0
edh_lane_mask_g1000,exceptions,2
edh_lane_mask_g1000,hold_slack_ns,0.011502
edh_lane_mask_g1000,period_ns,1
edh_lane_mask_g1000,power_mw,22.6717
edh_lane_mask_g1000,setup_slack_ns,0.009963
edh_lane_mask_g1000,synth_cells,16197
edh_lane_mask_g1000,timed_endpoints,13536
edh_lane_mask_g1000,wire_length_um,120093
grapnel_edh,bench_cycles,6144
grapnel_edh,bench_mpixel_per_s,4251.7
grapnel_edh,bench_workload_end_ns,7631.7
grapnel_edh,bench_workload_start_ns,396.8
grapnel_edh,cell_area_um2,330.558
grapnel_edh,core_area_um2,57232.9
grapnel_edh,die_area_um2,58301.3
grapnel_edh,excepted_endpoints,360
grapnel_edh,exceptions,22
grapnel_edh,hold_slack_ns,0.016863
grapnel_edh,max_delays_ns,1.176
grapnel_edh,period_ns,1.176
grapnel_edh,power_mw,102.144
grapnel_edh,setup_slack_ns,0.23147
grapnel_edh,synth_cells,787
grapnel_edh,timed_endpoints,1872
grapnel_edh,wire_length_um,70543
grapnel_edh_eco,bench_cycles,6144
grapnel_edh_eco,bench_mpixel_per_s,4251.7
grapnel_edh_eco,bench_workload_end_ns,7631.7
grapnel_edh_eco,bench_workload_start_ns,396.8
grapnel_edh_eco,cell_area_um2,330.558
grapnel_edh_eco,core_area_um2,57232.9
grapnel_edh_eco,die_area_um2,58301.3
grapnel_edh_eco,excepted_endpoints,360
grapnel_edh_eco,exceptions,22
grapnel_edh_eco,hold_slack_ns,0.016863
grapnel_edh_eco,max_delays_ns,1.176
grapnel_edh_eco,period_ns,1.176
grapnel_edh_eco,power_mw,102.205
grapnel_edh_eco,setup_slack_ns,0.231484
grapnel_edh_eco,synth_cells,787
grapnel_edh_eco,timed_endpoints,1872
grapnel_edh_eco,wire_length_um,70543
grapnel_edh_eco_g1000,bench_cycles,6144
grapnel_edh_eco_g1000,bench_mpixel_per_s,5000
grapnel_edh_eco_g1000,bench_workload_end_ns,6548.5
grapnel_edh_eco_g1000,bench_workload_start_ns,396.8
grapnel_edh_eco_g1000,cell_area_um2,330.558
grapnel_edh_eco_g1000,core_area_um2,57232.9
grapnel_edh_eco_g1000,die_area_um2,58301.3
grapnel_edh_eco_g1000,excepted_endpoints,360
grapnel_edh_eco_g1000,exceptions,22
grapnel_edh_eco_g1000,hold_slack_ns,0.016863
grapnel_edh_eco_g1000,max_delays_ns,1
grapnel_edh_eco_g1000,period_ns,1
grapnel_edh_eco_g1000,power_mw,114.285
grapnel_edh_eco_g1000,setup_slack_ns,0.055484
grapnel_edh_eco_g1000,synth_cells,787
grapnel_edh_eco_g1000,timed_endpoints,1872
grapnel_edh_eco_g1000,wire_length_um,70543
grapnel_edh_g1000,bench_cycles,6144
grapnel_edh_g1000,bench_mpixel_per_s,5000
grapnel_edh_g1000,bench_workload_end_ns,6548.5
grapnel_edh_g1000,bench_workload_start_ns,396.8
grapnel_edh_g1000,cell_area_um2,330.558
grapnel_edh_g1000,core_area_um2,57232.9
grapnel_edh_g1000,die_area_um2,58301.3
grapnel_edh_g1000,excepted_endpoints,360
grapnel_edh_g1000,exceptions,22
grapnel_edh_g1000,hold_slack_ns,0.016863
grapnel_edh_g1000,max_delays_ns,1
grapnel_edh_g1000,period_ns,1
grapnel_edh_g1000,power_mw,114.213
grapnel_edh_g1000,setup_slack_ns,0.05547
grapnel_edh_g1000,synth_cells,787
grapnel_edh_g1000,timed_endpoints,1872
grapnel_edh_g1000,wire_length_um,70543
grapnel_edh_mask,bench_cycles,6144
grapnel_edh_mask,bench_mpixel_per_s,4251.7
grapnel_edh_mask,bench_workload_end_ns,7631.7
grapnel_edh_mask,bench_workload_start_ns,396.8
grapnel_edh_mask,cell_area_um2,330.558
grapnel_edh_mask,core_area_um2,57232.9
grapnel_edh_mask,die_area_um2,58301.3
grapnel_edh_mask,eco_cells_changed,0
grapnel_edh_mask,excepted_endpoints,360
grapnel_edh_mask,exceptions,22
grapnel_edh_mask,hold_slack_ns,0.017011
grapnel_edh_mask,max_delays_ns,1.176
grapnel_edh_mask,period_ns,1.176
grapnel_edh_mask,power_mw,102.217
grapnel_edh_mask,setup_slack_ns,0.230516
grapnel_edh_mask,synth_cells,785
grapnel_edh_mask,timed_endpoints,1872
grapnel_edh_mask,wire_length_um,70554.5
grapnel_edh_mask_g1000,bench_cycles,6144
grapnel_edh_mask_g1000,bench_mpixel_per_s,5000
grapnel_edh_mask_g1000,bench_workload_end_ns,6548.5
grapnel_edh_mask_g1000,bench_workload_start_ns,396.8
grapnel_edh_mask_g1000,cell_area_um2,330.558
grapnel_edh_mask_g1000,core_area_um2,57232.9
grapnel_edh_mask_g1000,die_area_um2,58301.3
grapnel_edh_mask_g1000,eco_cells_changed,0
grapnel_edh_mask_g1000,excepted_endpoints,360
grapnel_edh_mask_g1000,exceptions,22
grapnel_edh_mask_g1000,hold_slack_ns,0.017011
grapnel_edh_mask_g1000,max_delays_ns,1
grapnel_edh_mask_g1000,period_ns,1
grapnel_edh_mask_g1000,power_mw,114.298
grapnel_edh_mask_g1000,setup_slack_ns,0.054516
grapnel_edh_mask_g1000,synth_cells,785
grapnel_edh_mask_g1000,timed_endpoints,1872
grapnel_edh_mask_g1000,wire_length_um,70554.5
