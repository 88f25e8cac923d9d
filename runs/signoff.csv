name,figure,value
jd_stage,bench_field_interval_cycles,5888
jd_stage,cell_area_um2,825637
jd_stage,core_area_um2,1.75272e+06
jd_stage,die_area_um2,1.81291e+06
jd_stage,excepted_endpoints,846
jd_stage,exceptions,12
jd_stage,hold_slack_ns,0.09862
jd_stage,max_delays_ns,8
jd_stage,period_ns,8
jd_stage,power_mw,45.0471
jd_stage,setup_slack_ns,0.542838
jd_stage,synth_cells,35211
jd_stage,timed_endpoints,49684
jd_stage,wire_length_um,2.49691e+06
jd_top,bench_field_interval_cycles,5888
jd_top,cell_area_um2,969915
jd_top,core_area_um2,9.81618e+06
jd_top,die_area_um2,9.95309e+06
jd_top,excepted_endpoints,6846
jd_top,exceptions,16
jd_top,hold_slack_ns,0.087383
jd_top,max_delays_ns,8
jd_top,period_ns,8
jd_top,power_mw,217.575
jd_top,setup_slack_ns,0.767165
jd_top,synth_cells,39364
jd_top,timed_endpoints,63599
jd_top,wire_length_um,2.97718e+06
