# func4 with the core clock at 4.0 ns, half its period, which flat timing must refuse for negative setup slack
set core_period 4.0
set ring_period 50.0
set sample_delay 3.2
set estimate_delay 3.6
set output_delay 4.0
set ring_delay 20.0

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. constraints jd_top.sdc]
