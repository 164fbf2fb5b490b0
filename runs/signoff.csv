name,figure,value
pwu_lane,bench_cycles,321789
pwu_lane,bench_paced_plane_cycles,32002
pwu_lane,bench_plane_cycles,32003
pwu_lane,bench_pose_latency_cycles,31
pwu_lane,bench_run_width,8
pwu_lane,cell_area_um2,495364
pwu_lane,core_area_um2,1.13757e+06
pwu_lane,die_area_um2,1.15925e+06
pwu_lane,excepted_endpoints,0
pwu_lane,exceptions,3
pwu_lane,hold_slack_ns,0.024996
pwu_lane,period_ns,6.45
pwu_lane,power_mw,50.3888
pwu_lane,setup_slack_ns,0.256931
pwu_lane,synth_cells,33206
pwu_lane,timed_endpoints,10588
pwu_lane,wire_length_um,1.60776e+06
pwu_lane_w16,bench_cycles,161854
pwu_lane_w16,bench_paced_plane_cycles,16384
pwu_lane_w16,bench_plane_cycles,16003
pwu_lane_w16,bench_pose_latency_cycles,29
pwu_lane_w16,bench_run_width,16
pwu_lane_w16,bench_stalled,0
pwu_lane_w16,cell_area_um2,615083
pwu_lane_w16,core_area_um2,1.33198e+06
pwu_lane_w16,die_area_um2,1.35722e+06
pwu_lane_w16,excepted_endpoints,0
pwu_lane_w16,exceptions,3
pwu_lane_w16,hold_slack_ns,0.090447
pwu_lane_w16,period_ns,6.45
pwu_lane_w16,power_mw,62.2992
pwu_lane_w16,setup_slack_ns,0.205963
pwu_lane_w16,synth_cells,43107
pwu_lane_w16,timed_endpoints,12195
pwu_lane_w16,wire_length_um,2.10547e+06
pwu_top,bench_cycles,321789
pwu_top,bench_paced_plane_cycles,32002
pwu_top,bench_plane_cycles,32003
pwu_top,bench_pose_latency_cycles,31
pwu_top,bench_run_width,8
pwu_top,cell_area_um2,272096
pwu_top,core_area_um2,5.70282e+06
pwu_top,die_area_um2,5.73331e+06
pwu_top,excepted_endpoints,300
pwu_top,exceptions,12
pwu_top,hold_slack_ns,0.039555
pwu_top,lane_bit_cycles,256024
pwu_top,max_delays_ns,6.45
pwu_top,period_ns,6.45
pwu_top,power_mw,227.449
pwu_top,setup_slack_ns,0.134056
pwu_top,synth_cells,10029
pwu_top,timed_endpoints,15203
pwu_top,wire_length_um,1.10899e+06
pwu_top_02h,bench_cycles,321854
pwu_top_02h,bench_paced_plane_cycles,32002
pwu_top_02h,bench_plane_cycles,32003
pwu_top_02h,bench_pose_latency_cycles,31
pwu_top_02h,bench_run_width,8
pwu_top_02h,bench_stalled,0
pwu_top_02h,cell_area_um2,272096
pwu_top_02h,core_area_um2,5.70282e+06
pwu_top_02h,die_area_um2,5.73331e+06
pwu_top_02h,excepted_endpoints,300
pwu_top_02h,exceptions,12
pwu_top_02h,hold_slack_ns,0.039617
pwu_top_02h,lane_bit_cycles,256024
pwu_top_02h,max_delays_ns,6.45
pwu_top_02h,period_ns,6.45
pwu_top_02h,power_mw,227.453
pwu_top_02h,setup_slack_ns,0.132863
pwu_top_02h,synth_cells,10138
pwu_top_02h,timed_endpoints,15205
pwu_top_02h,wire_length_um,1.11469e+06
pwu_top_03h,bench_cycles,321854
pwu_top_03h,bench_paced_plane_cycles,32002
pwu_top_03h,bench_plane_cycles,32003
pwu_top_03h,bench_pose_latency_cycles,31
pwu_top_03h,bench_run_width,8
pwu_top_03h,bench_stalled,0
pwu_top_03h,cell_area_um2,272096
pwu_top_03h,core_area_um2,5.70282e+06
pwu_top_03h,die_area_um2,5.73331e+06
pwu_top_03h,excepted_endpoints,298
pwu_top_03h,exceptions,12
pwu_top_03h,hold_slack_ns,0.039617
pwu_top_03h,lane_bit_cycles,256024
pwu_top_03h,max_delays_ns,6.45
pwu_top_03h,period_ns,6.45
pwu_top_03h,power_mw,227.454
pwu_top_03h,setup_slack_ns,0.132863
pwu_top_03h,synth_cells,10215
pwu_top_03h,timed_endpoints,15170
pwu_top_03h,wire_length_um,1.11507e+06
pwu_top_04h,bench_cycles,321854
pwu_top_04h,bench_paced_plane_cycles,32002
pwu_top_04h,bench_plane_cycles,32003
pwu_top_04h,bench_pose_latency_cycles,31
pwu_top_04h,bench_run_width,8
pwu_top_04h,bench_stalled,0
pwu_top_04h,cell_area_um2,272096
pwu_top_04h,core_area_um2,5.70282e+06
pwu_top_04h,die_area_um2,5.73331e+06
pwu_top_04h,excepted_endpoints,298
pwu_top_04h,exceptions,12
pwu_top_04h,hold_slack_ns,0.039617
pwu_top_04h,lane_bit_cycles,256024
pwu_top_04h,max_delays_ns,6.45
pwu_top_04h,period_ns,6.45
pwu_top_04h,power_mw,227.454
pwu_top_04h,setup_slack_ns,0.132863
pwu_top_04h,synth_cells,10242
pwu_top_04h,timed_endpoints,15170
pwu_top_04h,wire_length_um,1.11535e+06
pwu_top_w16,bench_cycles,161854
pwu_top_w16,bench_paced_plane_cycles,16384
pwu_top_w16,bench_plane_cycles,16003
pwu_top_w16,bench_pose_latency_cycles,29
pwu_top_w16,bench_run_width,16
pwu_top_w16,bench_stalled,0
pwu_top_w16,cell_area_um2,274836
pwu_top_w16,core_area_um2,6.53667e+06
pwu_top_w16,die_area_um2,6.57112e+06
pwu_top_w16,excepted_endpoints,298
pwu_top_w16,exceptions,12
pwu_top_w16,hold_slack_ns,0.050244
pwu_top_w16,lane_bit_cycles,256048
pwu_top_w16,max_delays_ns,6.45
pwu_top_w16,period_ns,6.45
pwu_top_w16,power_mw,281.867
pwu_top_w16,setup_slack_ns,0.176231
pwu_top_w16,synth_cells,9962
pwu_top_w16,timed_endpoints,15168
pwu_top_w16,wire_length_um,1.12106e+06
