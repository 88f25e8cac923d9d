source [file dirname [info script]]/common.tcl

# one corner a session, or the view takes another corner's clock-to-output
# The ports' driving cell would be counted into every arc of the view, so the
# constraints leave it out here.
set ::skip_port_drivers 1
open_design $::env(ABSTRACT_SOURCE)

# extracted wires once the partition is routed, estimates before
file mkdir $results/views
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  # The view is the functional one, with scan_mode low. Left free, it would
  # give rst_n the path around jd_reset_sync to every flop, which the top's
  # functional modes never see. That path is timed in the partition's own
  # shift mode.
  set_case_analysis 0 [get_ports scan_mode]
  extract_parasitics -ext_model_file [extraction_rules_file]
  write_spef $results/views/${level}_$corner.spef

  # Sign-off extracts once and scales the capacitance by corner, max RC at
  # slow and min RC at fast. The view takes the same wires, so the
  # partition's clock-to-output at the top is the one that sign-off sees.
  array set capacitance_factor {slow 1.12 typ 1 fast 0.88}
  set channel [open $results/views/${level}_$corner.spef]
  set spef [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $capacitance_factor($corner) PF" spef]} {
    error "no *C_UNIT 1 PF line in the extraction of $level"
  }
  set channel [open $results/views/${level}_$corner.spef w]
  puts -nonewline $channel $spef
  close $channel
  read_spef $results/views/${level}_$corner.spef
} else {
  set_wire_values
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib
