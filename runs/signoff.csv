name,figure,value
pwu_lane,bench_cycles,321777
pwu_lane,bench_paced_plane_cycles,32002
pwu_lane,bench_plane_cycles,32002
pwu_lane,bench_pose_latency_cycles,31
pwu_lane,bench_run_width,8
pwu_lane,cell_area_um2,517920
pwu_lane,core_area_um2,1.18919e+06
pwu_lane,die_area_um2,1.21181e+06
pwu_lane,excepted_endpoints,0
pwu_lane,exceptions,3
pwu_lane,hold_slack_ns,0.08424
pwu_lane,period_ns,6.45
pwu_lane,power_mw,50.9336
pwu_lane,setup_slack_ns,0.16373
pwu_lane,synth_cells,35909
pwu_lane,timed_endpoints,10520
pwu_lane,wire_length_um,1.70012e+06
