name,figure,value
jd_stage,bench_field_interval_cycles,5888
jd_stage,cell_area_um2,826294
jd_stage,core_area_um2,1.75272e+06
jd_stage,die_area_um2,1.81291e+06
jd_stage,excepted_endpoints,820
jd_stage,exceptions,12
jd_stage,hold_slack_ns,0.113912
jd_stage,max_delays_ns,8
jd_stage,period_ns,8
jd_stage,power_mw,45.0027
jd_stage,setup_slack_ns,0.511101
jd_stage,synth_cells,35110
jd_stage,timed_endpoints,49651
jd_stage,wire_length_um,2.44102e+06
jd_top,bench_field_interval_cycles,5888
jd_top,cell_area_um2,968171
jd_top,core_area_um2,9.81618e+06
jd_top,die_area_um2,9.95309e+06
jd_top,excepted_endpoints,6798
jd_top,exceptions,16
jd_top,hold_slack_ns,0.090942
jd_top,max_delays_ns,8
jd_top,period_ns,8
jd_top,power_mw,217.684
jd_top,setup_slack_ns,0.897578
jd_top,synth_cells,39395
jd_top,timed_endpoints,63538
jd_top,wire_length_um,3.24192e+06
