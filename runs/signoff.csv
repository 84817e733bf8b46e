name,figure,value
pcd_top,bench_cycles_per_kpixel,5411
pcd_top,bench_l1_pass_permille,300
pcd_top,bench_l2_positive_permille,49
pcd_top,bench_lanes,16
pcd_top,cell_area_um2,7984.07
pcd_top,core_area_um2,47798.4
pcd_top,die_area_um2,50053.1
pcd_top,die_aspect,3
pcd_top,excepted_endpoints,10757
pcd_top,exceptions,18
pcd_top,hold_slack_ns,0.013179
pcd_top,max_delays_ns,8.409
pcd_top,period_ns,0.909
pcd_top,pixel_interval_lanes,86.576
pcd_top,power_mw,77.9909
pcd_top,setup_slack_ns,0.008287
pcd_top,synth_cells,53965
pcd_top,timed_endpoints,52530
pcd_top,wire_length_um,480739
pcd_top_eco1,bench_cycles_per_kpixel,5411
pcd_top_eco1,bench_l1_pass_permille,300
pcd_top_eco1,bench_l2_positive_permille,49
pcd_top_eco1,bench_lanes,16
pcd_top_eco1,cell_area_um2,7994.05
pcd_top_eco1,core_area_um2,47798.4
pcd_top_eco1,die_area_um2,50053.1
pcd_top_eco1,die_aspect,3
pcd_top_eco1,excepted_endpoints,10780
pcd_top_eco1,exceptions,18
pcd_top_eco1,hold_slack_ns,0.013295
pcd_top_eco1,max_delays_ns,8.409
pcd_top_eco1,period_ns,0.909
pcd_top_eco1,pixel_interval_lanes,86.576
pcd_top_eco1,power_mw,78.0131
pcd_top_eco1,setup_slack_ns,0.011534
pcd_top_eco1,synth_cells,54272
pcd_top_eco1,timed_endpoints,52572
pcd_top_eco1,wire_length_um,484051
pcd_top_x32,bench_cycles_per_kpixel,2758
pcd_top_x32,bench_l1_pass_permille,300
pcd_top_x32,bench_l2_positive_permille,49
pcd_top_x32,bench_lanes,32
pcd_top_x32,cell_area_um2,9389.49
pcd_top_x32,core_area_um2,50704.2
pcd_top_x32,die_area_um2,53025.5
pcd_top_x32,die_aspect,3
pcd_top_x32,excepted_endpoints,11617
pcd_top_x32,exceptions,18
pcd_top_x32,hold_slack_ns,0.009811
pcd_top_x32,max_delays_ns,8.409
pcd_top_x32,period_ns,0.909
pcd_top_x32,pixel_interval_lanes,88.256
pcd_top_x32,power_mw,84.9898
pcd_top_x32,setup_slack_ns,0.010529
pcd_top_x32,synth_cells,64233
pcd_top_x32,timed_endpoints,57692
pcd_top_x32,wire_length_um,544701
pcd_top_x32_eco1,bench_cycles_per_kpixel,2758
pcd_top_x32_eco1,bench_l1_pass_permille,300
pcd_top_x32_eco1,bench_l2_positive_permille,49
pcd_top_x32_eco1,bench_lanes,32
pcd_top_x32_eco1,cell_area_um2,9401.33
pcd_top_x32_eco1,core_area_um2,50704.2
pcd_top_x32_eco1,die_area_um2,53025.5
pcd_top_x32_eco1,die_aspect,3
pcd_top_x32_eco1,excepted_endpoints,11640
pcd_top_x32_eco1,exceptions,18
pcd_top_x32_eco1,hold_slack_ns,0.010871
pcd_top_x32_eco1,max_delays_ns,8.409
pcd_top_x32_eco1,period_ns,0.909
pcd_top_x32_eco1,pixel_interval_lanes,88.256
pcd_top_x32_eco1,power_mw,85.0488
pcd_top_x32_eco1,setup_slack_ns,0.01395
pcd_top_x32_eco1,synth_cells,64744
pcd_top_x32_eco1,timed_endpoints,57734
pcd_top_x32_eco1,wire_length_um,551977
