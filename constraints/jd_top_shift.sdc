set core_period 40.0
set ring_period 40.0

# port delays at 40% of the tester's period
set sample_delay 16.0
set estimate_delay 16.0
set output_delay 16.0
set ring_delay 16.0

# test controls
# the tester holds scan_mode high for the whole test
set_case_analysis 1 [get_ports scan_mode]
# shift mode times the chains alone, with scan_en held high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] jd_top.sdc]
