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
# timing views are written without the driving cell, which would otherwise be counted into every arc
if {!([info exists ::skip_port_drivers] && $::skip_port_drivers)} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [get_ports {up_ready dn_valid dn_kind[*] dn_last dn_data[*] scan_out[*]}]
# the taps and the ring output run down the central channel to the first repeater
set_load 0.050 [get_ports {tap_valid tap_last tap_data[*] ring_out_valid ring_out_data[*]}]

# port budgets
# every port is registered inside, and the partition keeps a quarter of the period for its side of a port path
set core_outside [expr {0.75 * $core_period - 0.25}]
set ring_outside [expr {0.75 * $ring_period - 0.25}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# upstream link
set upstream_inputs [get_ports {up_valid up_kind[*] up_last up_data[*]}]
set_input_delay {*}$core_clock -max $core_outside $upstream_inputs
set_input_delay {*}$core_clock -min 0.0 $upstream_inputs
set_output_delay {*}$core_clock -max $core_outside [get_ports up_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports up_ready]

# downstream link
set downstream_outputs [get_ports {dn_valid dn_kind[*] dn_last dn_data[*]}]
set_output_delay {*}$core_clock -max $core_outside $downstream_outputs
set_output_delay {*}$core_clock -min 0.0 $downstream_outputs
set_input_delay {*}$core_clock -max $core_outside [get_ports dn_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dn_ready]

# symbol tap
set tap_outputs [get_ports {tap_valid tap_last tap_data[*]}]
set_output_delay {*}$core_clock -max $core_outside $tap_outputs
set_output_delay {*}$core_clock -min 0.0 $tap_outputs

# scan chains 0 to 2
set_input_delay {*}$core_clock -max $core_outside [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max $core_outside [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]
set_input_delay {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# clock crossings
# from the core only through jd_sync or as data held behind a synchronized request, so one core period bounds it
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# into the core only through jd_sync or as the held status copy, so one core period bounds it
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

# stage number
# a tied input has no relation to the tree either
set_input_delay -clock clk 0.0 [get_ports {stage_id[*]}]
# stage_id is tied in the top and never changes, so only a bound applies
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {stage_id[*]}]
# a tied input needs no hold check
set_false_path -hold -from [get_ports {stage_id[*]}]
