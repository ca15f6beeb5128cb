name,figure,value
trg_part,bench_frame_cycles,1056
trg_part,bench_latency_cycles,1085
trg_part,cell_area_um2,363566
trg_part,core_area_um2,757730
trg_part,die_area_um2,773152
trg_part,excepted_endpoints,0
trg_part,exceptions,4
trg_part,hold_slack_ns,0.1092
trg_part,period_ns,7
trg_part,power_mw,25.2876
trg_part,setup_slack_ns,0.632749
trg_part,synth_cells,17761
trg_part,timed_endpoints,12272
trg_part,wire_length_um,1.16438e+06
trg_part_160,bench_frame_cycles,1056
trg_part_160,bench_latency_cycles,1085
trg_part_160,cell_area_um2,363225
trg_part_160,core_area_um2,757730
trg_part_160,die_area_um2,773152
trg_part_160,excepted_endpoints,0
trg_part_160,exceptions,4
trg_part_160,hold_slack_ns,0.10845
trg_part_160,period_ns,6.25
trg_part_160,power_mw,28.1548
trg_part_160,setup_slack_ns,0.134408
trg_part_160,synth_cells,17623
trg_part_160,timed_endpoints,12272
trg_part_160,wire_length_um,1.14294e+06
trg_part_lp,cell_area_um2,362789
trg_part_lp,core_area_um2,757730
trg_part_lp,die_area_um2,773152
trg_part_lp,excepted_endpoints,0
trg_part_lp,exceptions,4
trg_part_lp,hold_slack_ns,0.113972
trg_part_lp,period_ns,7
trg_part_lp,power_mw,19.1484
trg_part_lp,setup_slack_ns,0.350464
trg_part_lp,synth_cells,17730
trg_part_lp,timed_endpoints,12316
trg_part_lp,wire_length_um,1.16278e+06
trg_top,bench_frame_cycles,1056
trg_top,bench_latency_cycles,1085
trg_top,cell_area_um2,286782
trg_top,core_area_um2,4.95315e+06
trg_top,die_area_um2,5.03818e+06
trg_top,excepted_endpoints,4
trg_top,exceptions,7
trg_top,hold_slack_ns,0.112019
trg_top,max_delays_ns,7
trg_top,period_ns,7
trg_top,power_mw,129.236
trg_top,setup_slack_ns,0.582157
trg_top,synth_cells,7964
trg_top,timed_endpoints,10187
trg_top,wire_length_um,1.74295e+06
trg_top_160,bench_frame_cycles,1056
trg_top_160,bench_latency_cycles,1085
trg_top_160,cell_area_um2,277429
trg_top_160,core_area_um2,4.95315e+06
trg_top_160,die_area_um2,5.03818e+06
trg_top_160,excepted_endpoints,4
trg_top_160,exceptions,7
trg_top_160,hold_slack_ns,0.098253
trg_top_160,max_delays_ns,6.25
trg_top_160,period_ns,6.25
trg_top_160,power_mw,144.608
trg_top_160,setup_slack_ns,0.132166
trg_top_160,synth_cells,7999
trg_top_160,timed_endpoints,10207
trg_top_160,wire_length_um,1.85789e+06
trg_top_21,bench_frame_cycles,1056
trg_top_21,bench_latency_cycles,1085
trg_top_21,cell_area_um2,286782
trg_top_21,core_area_um2,4.95315e+06
trg_top_21,die_area_um2,5.03818e+06
trg_top_21,excepted_endpoints,4
trg_top_21,exceptions,7
trg_top_21,hold_slack_ns,0.112019
trg_top_21,max_delays_ns,7
trg_top_21,period_ns,7
trg_top_21,power_mw,129.237
trg_top_21,setup_slack_ns,0.363452
trg_top_21,synth_cells,8030
trg_top_21,timed_endpoints,10207
trg_top_21,wire_length_um,1.75712e+06
trg_top_bist,bench_bist_cycles,5130
trg_top_bist,bench_frame_cycles,1056
trg_top_bist,bench_latency_cycles,1085
trg_top_bist,cell_area_um2,303302
trg_top_bist,core_area_um2,4.95315e+06
trg_top_bist,die_area_um2,5.03818e+06
trg_top_bist,excepted_endpoints,6
trg_top_bist,exceptions,7
trg_top_bist,hold_slack_ns,0.100956
trg_top_bist,max_delays_ns,7
trg_top_bist,period_ns,7
trg_top_bist,power_mw,105.948
trg_top_bist,setup_slack_ns,0.570665
trg_top_bist,synth_cells,9062
trg_top_bist,timed_endpoints,11358
trg_top_bist,wire_length_um,1.9524e+06
trg_top_folded,bench_frame_cycles,1056
trg_top_folded,bench_latency_cycles,1085
trg_top_folded,cell_area_um2,263710
trg_top_folded,core_area_um2,4.90962e+06
trg_top_folded,die_area_um2,4.97744e+06
trg_top_folded,excepted_endpoints,4
trg_top_folded,exceptions,7
trg_top_folded,hold_slack_ns,0.110611
trg_top_folded,max_delays_ns,7
trg_top_folded,period_ns,7
trg_top_folded,power_mw,105.381
trg_top_folded,setup_slack_ns,0.559459
trg_top_folded,synth_cells,8030
trg_top_folded,timed_endpoints,10207
trg_top_folded,wire_length_um,1.35773e+06
trg_top_lp,bench_frame_cycles,1056
trg_top_lp,bench_latency_cycles,1085
trg_top_lp,cell_area_um2,284585
trg_top_lp,core_area_um2,4.95315e+06
trg_top_lp,die_area_um2,5.03818e+06
trg_top_lp,excepted_endpoints,4
trg_top_lp,exceptions,7
trg_top_lp,hold_slack_ns,0.102895
trg_top_lp,max_delays_ns,7
trg_top_lp,period_ns,7
trg_top_lp,power_mw,105.141
trg_top_lp,setup_slack_ns,0.640617
trg_top_lp,synth_cells,8030
trg_top_lp,timed_endpoints,10207
trg_top_lp,wire_length_um,1.78797e+06
trg_top_sp,bench_frame_cycles,1106
trg_top_sp,bench_latency_cycles,1088
trg_top_sp,cell_area_um2,294009
trg_top_sp,core_area_um2,4.48268e+06
trg_top_sp,die_area_um2,4.56127e+06
trg_top_sp,excepted_endpoints,4
trg_top_sp,exceptions,7
trg_top_sp,hold_slack_ns,0.106231
trg_top_sp,max_delays_ns,7
trg_top_sp,period_ns,7
trg_top_sp,power_mw,105.912
trg_top_sp,setup_slack_ns,0.540248
trg_top_sp,synth_cells,8815
trg_top_sp,timed_endpoints,10623
trg_top_sp,wire_length_um,1.6851e+06
