name,figure,value
cisticola_attn,bench_window_cycles,16655
cisticola_attn,cell_area_um2,17914.4
cisticola_attn,core_area_um2,37101.6
cisticola_attn,die_area_um2,56498.2
cisticola_attn,excepted_endpoints,8
cisticola_attn,exceptions,9
cisticola_attn,hold_slack_ns,0.002048
cisticola_attn,max_delays_ns,2.142
cisticola_attn,period_ns,0.714
cisticola_attn,power_mw,120.72
cisticola_attn,setup_slack_ns,0.025164
cisticola_attn,synth_cells,101612
cisticola_attn,timed_endpoints,116406
cisticola_attn,wire_length_um,1.05405e+06
cisticola_attn_1g6,bench_window_cycles,16655
cisticola_attn_1g6,cell_area_um2,18461.4
cisticola_attn_1g6,core_area_um2,37101.6
cisticola_attn_1g6,die_area_um2,56498.2
cisticola_attn_1g6,excepted_endpoints,8
cisticola_attn_1g6,exceptions,9
cisticola_attn_1g6,hold_slack_ns,0.003234
cisticola_attn_1g6,max_delays_ns,1.875
cisticola_attn_1g6,period_ns,0.625
cisticola_attn_1g6,power_mw,137.361
cisticola_attn_1g6,setup_slack_ns,0.020025
cisticola_attn_1g6,synth_cells,108148
cisticola_attn_1g6,timed_endpoints,116406
cisticola_attn_1g6,wire_length_um,1.06917e+06
cisticola_attn_p1,bench_window_cycles,16641
cisticola_attn_p1,cell_area_um2,9551.5
cisticola_attn_p1,core_area_um2,16783
cisticola_attn_p1,die_area_um2,29070
cisticola_attn_p1,excepted_endpoints,8
cisticola_attn_p1,exceptions,9
cisticola_attn_p1,hold_slack_ns,0.004362
cisticola_attn_p1,max_delays_ns,2.142
cisticola_attn_p1,period_ns,0.714
cisticola_attn_p1,power_mw,63.5681
cisticola_attn_p1,setup_slack_ns,0.016835
cisticola_attn_p1,synth_cells,54052
cisticola_attn_p1,timed_endpoints,63775
cisticola_attn_p1,wire_length_um,528046
