name,figure,value
jd_stage,bench_field_interval_cycles,5888
jd_stage,cell_area_um2,859253
jd_stage,core_area_um2,1.75272e+06
jd_stage,die_area_um2,1.81291e+06
jd_stage,excepted_endpoints,820
jd_stage,exceptions,12
jd_stage,hold_slack_ns,0.087928
jd_stage,max_delays_ns,8
jd_stage,period_ns,8
jd_stage,power_mw,61.4475
jd_stage,setup_slack_ns,0.486491
jd_stage,synth_cells,36542
jd_stage,timed_endpoints,49528
jd_stage,wire_length_um,2.53444e+06
jd_top,bench_field_interval_cycles,5888
jd_top,cell_area_um2,1.00188e+06
jd_top,core_area_um2,9.81618e+06
jd_top,die_area_um2,9.95309e+06
jd_top,excepted_endpoints,6798
jd_top,exceptions,16
jd_top,hold_slack_ns,0.12159
jd_top,max_delays_ns,8
jd_top,period_ns,8
jd_top,power_mw,289.036
jd_top,setup_slack_ns,0.869329
jd_top,synth_cells,41292
jd_top,timed_endpoints,63439
jd_top,wire_length_um,3.08059e+06
