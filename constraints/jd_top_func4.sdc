set core_period 8.0
set ring_period 50.0
set sample_delay 3.2
set estimate_delay 3.6
set output_delay 4.0
set ring_delay 20.0

# test controls
# the flow sets scan_controls_free so that the shift paths get hold repair too
set test_controls_free [expr {[info exists ::scan_controls_free] && $::scan_controls_free}]
if {!$test_controls_free} {
  # scan_mode is low in functional use
  set_case_analysis 0 [get_ports scan_mode]
  # no shift in functional use
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] jd_top.sdc]

if {$test_controls_free} {
  set_input_delay {*}$core_clock 0.0 [get_ports {scan_en scan_mode}]
  # scan_en switches between shift and capture in the tester's 40 ns cycle, 16 ns after its edge like every input in
  # shift, so it has the rest of that cycle less the setup uncertainty
  set_max_delay -ignore_clock_latency 23.75 -from [get_ports scan_en]
  # for the same reason it needs no hold check
  set_false_path -hold -from [get_ports scan_en]
  # scan_mode is set before a test and held through it, so no path starts at it. It is left free, not held at 0, so
  # that the flow also times what it selects in shift: the resets around jd_reset_sync and the scan outputs.
  set_false_path -from [get_ports scan_mode]
}
