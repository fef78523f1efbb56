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
