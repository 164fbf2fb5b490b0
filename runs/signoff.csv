name,figure,value
pwu_lane,bench_cycles,321789
pwu_lane,bench_paced_plane_cycles,32002
pwu_lane,bench_plane_cycles,32003
pwu_lane,bench_pose_latency_cycles,31
pwu_lane,bench_run_width,8
pwu_lane,cell_area_um2,503414
pwu_lane,core_area_um2,1.16684e+06
pwu_lane,die_area_um2,1.18906e+06
pwu_lane,excepted_endpoints,0
pwu_lane,exceptions,3
pwu_lane,hold_slack_ns,0.030708
pwu_lane,period_ns,6.45
pwu_lane,power_mw,50.9181
pwu_lane,setup_slack_ns,0.249158
pwu_lane,synth_cells,35243
pwu_lane,timed_endpoints,10516
pwu_lane,wire_length_um,1.67822e+06
pwu_top,bench_cycles,321789
pwu_top,bench_paced_plane_cycles,32002
pwu_top,bench_plane_cycles,32003
pwu_top,bench_pose_latency_cycles,31
pwu_top,bench_run_width,8
pwu_top,cell_area_um2,273062
pwu_top,core_area_um2,5.82764e+06
pwu_top,die_area_um2,5.85873e+06
pwu_top,excepted_endpoints,300
pwu_top,exceptions,12
pwu_top,hold_slack_ns,0.113016
pwu_top,lane_bit_cycles,256024
pwu_top,max_delays_ns,6.45
pwu_top,period_ns,6.45
pwu_top,power_mw,229.309
pwu_top,setup_slack_ns,0.117621
pwu_top,synth_cells,9953
pwu_top,timed_endpoints,15101
pwu_top,wire_length_um,1.10771e+06
