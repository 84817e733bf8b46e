name,figure,value
pcd_top,bench_cycles_per_kpixel,5411
pcd_top,bench_l1_pass_permille,300
pcd_top,bench_l2_positive_permille,49
pcd_top,bench_lanes,16
pcd_top,cell_area_um2,7946.39
pcd_top,core_area_um2,47798.4
pcd_top,die_area_um2,50053.1
pcd_top,die_aspect,3
pcd_top,excepted_endpoints,19031
pcd_top,exceptions,18
pcd_top,hold_slack_ns,0.006344
pcd_top,max_delays_ns,8.409
pcd_top,period_ns,0.909
pcd_top,pixel_interval_lanes,86.576
pcd_top,power_mw,78
pcd_top,setup_slack_ns,0.009711
pcd_top,synth_cells,53965
pcd_top,timed_endpoints,52545
pcd_top,wire_length_um,490619
