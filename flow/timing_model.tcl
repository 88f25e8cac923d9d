source [file dirname [info script]]/common.tcl

# one corner a session, or the view takes another corner's clock-to-output
# The ports' driving cell would be counted into every arc of the view, so the
# constraints leave it out here.
set ::skip_port_drivers 1
open_design $::env(ABSTRACT_SOURCE)

# the final extraction once the partition is routed, estimates before
file mkdir $results/views
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  # The view is the functional one, with scan_mode low. Left free, it would
  # give rst_n the path around jd_reset_sync to every flop, which the top's
  # functional modes never see. That path is timed in the partition's own
  # shift mode.
  set_case_analysis 0 [get_ports scan_mode]
  read_wires $results/final/$level.spef
} else {
  set_wire_values
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib
