name,figure,value
walk_pipe,bench_hit_rate_mhz,40.0802
walk_pipe,cell_area_um2,49738.1
walk_pipe,core_area_um2,64126.3
walk_pipe,die_area_um2,240448
walk_pipe,excepted_endpoints,0
walk_pipe,exceptions,2
walk_pipe,hold_slack_ns,0.089417
walk_pipe,period_ns,8.316
walk_pipe,power_mw,3.34644
walk_pipe,setup_slack_ns,0.436392
walk_pipe,synth_cells,1687
walk_pipe,timed_endpoints,3186
walk_pipe,wire_length_um,135158
