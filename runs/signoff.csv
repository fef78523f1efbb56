name,figure,value
cisticola_attn,bench_window_cycles,16655
cisticola_attn,cell_area_um2,17857.5
cisticola_attn,core_area_um2,37101.6
cisticola_attn,die_area_um2,56498.2
cisticola_attn,excepted_endpoints,8
cisticola_attn,exceptions,10
cisticola_attn,hold_slack_ns,0.003733
cisticola_attn,max_delays_ns,2.142
cisticola_attn,period_ns,0.714
cisticola_attn,power_mw,120.177
cisticola_attn,setup_slack_ns,0.017791
cisticola_attn,synth_cells,101954
cisticola_attn,timed_endpoints,94244
cisticola_attn,wire_length_um,1.0487e+06
cisticola_attn_1g6,bench_window_cycles,16655
cisticola_attn_1g6,cell_area_um2,18451.4
cisticola_attn_1g6,core_area_um2,37101.6
cisticola_attn_1g6,die_area_um2,56498.2
cisticola_attn_1g6,excepted_endpoints,8
cisticola_attn_1g6,exceptions,10
cisticola_attn_1g6,hold_slack_ns,0.00326
cisticola_attn_1g6,max_delays_ns,1.875
cisticola_attn_1g6,period_ns,0.625
cisticola_attn_1g6,power_mw,136.593
cisticola_attn_1g6,setup_slack_ns,0.015631
cisticola_attn_1g6,synth_cells,107873
cisticola_attn_1g6,timed_endpoints,94248
cisticola_attn_1g6,wire_length_um,1.05285e+06
cisticola_attn_p1,bench_window_cycles,16641
cisticola_attn_p1,cell_area_um2,9562.05
cisticola_attn_p1,core_area_um2,16783
cisticola_attn_p1,die_area_um2,29070
cisticola_attn_p1,excepted_endpoints,8
cisticola_attn_p1,exceptions,10
cisticola_attn_p1,hold_slack_ns,0.004011
cisticola_attn_p1,max_delays_ns,2.142
cisticola_attn_p1,period_ns,0.714
cisticola_attn_p1,power_mw,63.3367
cisticola_attn_p1,setup_slack_ns,0.020035
cisticola_attn_p1,synth_cells,54498
cisticola_attn_p1,timed_endpoints,51694
cisticola_attn_p1,wire_length_um,530710
