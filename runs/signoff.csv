name,figure,value
rcc_top,bench_hit_rate_mhz,40.0802
rcc_top,cell_area_um2,1.36206e+06
rcc_top,core_area_um2,3.83087e+06
rcc_top,die_area_um2,7.39296e+06
rcc_top,excepted_endpoints,17968
rcc_top,exceptions,17
rcc_top,hold_slack_ns,0.082416
rcc_top,max_delays_ns,73.266
rcc_top,period_ns,8.316
rcc_top,power_mw,59.4114
rcc_top,setup_slack_ns,0.276565
rcc_top,synth_cells,55026
rcc_top,timed_endpoints,70416
rcc_top,wire_length_um,6.11703e+06
rcc_top_eco1,bench_hit_rate_mhz,40.0802
rcc_top_eco1,cell_area_um2,1.35621e+06
rcc_top_eco1,core_area_um2,3.83087e+06
rcc_top_eco1,die_area_um2,7.39296e+06
rcc_top_eco1,excepted_endpoints,17968
rcc_top_eco1,exceptions,17
rcc_top_eco1,hold_slack_ns,0.063001
rcc_top_eco1,max_delays_ns,73.266
rcc_top_eco1,period_ns,8.316
rcc_top_eco1,power_mw,59.6753
rcc_top_eco1,setup_slack_ns,0.086488
rcc_top_eco1,synth_cells,54756
rcc_top_eco1,timed_endpoints,70414
rcc_top_eco1,wire_length_um,6.11717e+06
walk_pipe,bench_cycles,26327
walk_pipe,bench_hit_rate_mhz,20.0392
walk_pipe,cell_area_um2,50331.5
walk_pipe,core_area_um2,64126.3
walk_pipe,die_area_um2,240448
walk_pipe,excepted_endpoints,0
walk_pipe,exceptions,2
walk_pipe,hold_slack_ns,0.097334
walk_pipe,period_ns,8.316
walk_pipe,power_mw,4.08648
walk_pipe,setup_slack_ns,0.453976
walk_pipe,synth_cells,1687
walk_pipe,timed_endpoints,3186
walk_pipe,wire_length_um,129547
