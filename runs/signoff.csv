name,figure,value
trg_part,bench_frame_cycles,1056
trg_part,bench_latency_cycles,1085
trg_part,cell_area_um2,357103
trg_part,core_area_um2,757258
trg_part,die_area_um2,773188
trg_part,excepted_endpoints,0
trg_part,exceptions,4
trg_part,hold_slack_ns,0.023224
trg_part,period_ns,7
trg_part,power_mw,24.659
trg_part,setup_slack_ns,0.008403
trg_part,synth_cells,17761
trg_part,timed_endpoints,12272
trg_part,wire_length_um,1.16092e+06
