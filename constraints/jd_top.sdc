# core clock
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ideal until the tree is built, then sourced again by the flow
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# sample stream
set sample_inputs [get_ports {smp_valid smp_last smp_data[*]}]
set_input_delay {*}$core_clock -max $sample_delay $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max $output_delay [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# estimate stream
set estimate_inputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_clock -max $estimate_delay $estimate_inputs
set_input_delay {*}$core_clock -min 0.0 $estimate_inputs
set_output_delay {*}$core_clock -max $output_delay [get_ports est_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports est_ready]

# symbol stream
set symbol_outputs [get_ports {sym_valid sym_last sym_data[*]}]
set_output_delay {*}$core_clock -max $output_delay $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs
set_input_delay {*}$core_clock -max $sample_delay [get_ports sym_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports sym_ready]

# power control
set_input_delay {*}$core_clock -max $estimate_delay [get_ports pwr_off_req]
set_input_delay {*}$core_clock -min 0.0 [get_ports pwr_off_req]
set_output_delay {*}$core_clock -max $output_delay [get_ports pwr_off_ack]
set_output_delay {*}$core_clock -min 0.0 [get_ports pwr_off_ack]

# scan chains 0 to 2
set_input_delay {*}$core_clock -max $sample_delay [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max $output_delay [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# clock crossings
# from the core only through jd_sync or as data held behind a synchronized request, so one core period bounds it
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# into the core only through jd_sync or as the held settings copy, so one core period bounds it
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so no hold relation exists from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# nor from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
# An asynchronous reset has no relation to the tree, so its delay counts from
# the clock's source and not from the registers' mean arrival.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
# both resets are asserted asynchronously and released through jd_reset_sync, so only a bound applies
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n ring_rst_n}]
# the release is timed behind the synchronizer, so the raw reset needs no removal check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# stage resets
set stage_resets [get_pins {u_stage*/rst_n u_stage*/ring_rst_n}]
# each stage asserts its resets asynchronously and synchronizes the release inside, so only a bound applies
set_max_delay -ignore_clock_latency 8.0 -to $stage_resets
# the release is timed inside the stage, so the pins need no removal check
set_false_path -hold -to $stage_resets
