name,figure,value
trg_part,bench_frame_cycles,1056
trg_part,bench_latency_cycles,1085
trg_part,cell_area_um2,357315
trg_part,core_area_um2,757730
trg_part,die_area_um2,773152
trg_part,excepted_endpoints,0
trg_part,exceptions,4
trg_part,hold_slack_ns,0.08958
trg_part,period_ns,7
trg_part,power_mw,24.608
trg_part,setup_slack_ns,0.185393
trg_part,synth_cells,17761
trg_part,timed_endpoints,12272
trg_part,wire_length_um,1.14776e+06
trg_top,bench_frame_cycles,1056
trg_top,bench_latency_cycles,1085
trg_top,cell_area_um2,261789
trg_top,core_area_um2,4.95315e+06
trg_top,die_area_um2,5.03818e+06
trg_top,excepted_endpoints,4
trg_top,exceptions,7
trg_top,hold_slack_ns,0.087985
trg_top,max_delays_ns,7
trg_top,period_ns,7
trg_top,power_mw,125.381
trg_top,setup_slack_ns,0.411166
trg_top,synth_cells,7952
trg_top,timed_endpoints,10137
trg_top,wire_length_um,1.68218e+06
trg_top_eco,bench_frame_cycles,1056
trg_top_eco,bench_latency_cycles,1085
trg_top_eco,cell_area_um2,263745
trg_top_eco,core_area_um2,4.95315e+06
trg_top_eco,die_area_um2,5.03818e+06
trg_top_eco,excepted_endpoints,4
trg_top_eco,exceptions,7
trg_top_eco,hold_slack_ns,0.088603
trg_top_eco,max_delays_ns,7
trg_top_eco,period_ns,7
trg_top_eco,power_mw,125.491
trg_top_eco,setup_slack_ns,0.254344
trg_top_eco,synth_cells,7748
trg_top_eco,timed_endpoints,10187
trg_top_eco,wire_length_um,1.72906e+06
