set core_period 8.0
set ring_period 50.0
set sample_delay 3.2
set estimate_delay 3.6
set output_delay 4.0
set ring_delay 20.0

# test controls
# scan_mode is low in functional use
set_case_analysis 0 [get_ports scan_mode]
# no shift in functional use
set_case_analysis 0 [get_ports scan_en]

# stages 3 and 4 off
# their outputs have no value while VDD_SW is cut, and the isolation register and the ring domain's joined
# state keep every clamp closed for the whole mode, so the clamps are timed closed and nothing from stages 3
# and 4 is timed
set and_clamps [get_cells -filter "ref_name =~ sg13g2_and2*" *u_clamp_*]
set or_clamps [get_cells -filter "ref_name =~ sg13g2_or2*" *u_clamp_*]
# the tap, scan and ring outputs of stage 4 are held at 0
set_case_analysis 0 [get_pins -of_objects $and_clamps -filter "name == B"]
# stage 3's up_ready is held at 1
set_case_analysis 1 [get_pins -of_objects $or_clamps -filter "name == B"]

source [file join [file dirname [info script]] jd_top.sdc]
