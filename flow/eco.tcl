source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_design $results/5_route.odb

# The last violations are repaired on extracted wires of the routed database.
# Fill comes out first, so that new and resized cells find room.
remove_fillers
set_extraction_rules_file [extraction_rules_file]

if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
} else {
  # one round on extracted wires
  extract_wires $results/5_eco_before.spef
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt
}

# the diodes of partition inputs whose nets the repair has split
if {$level eq "jd_top"} {
  global_route -start_incremental
  add_input_diodes antenna_eco
  global_route -end_incremental
}

# fill again, and the supplies of every new cell
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_eco_drc.rpt

# the markers that the router's rounds leave
if {[info exists ::env(MARKER_REPAIR)] && $::env(MARKER_REPAIR) ne ""} {
  source $::env(MARKER_REPAIR)
}
check_antennas -report_file $reports/5_eco_antennas.rpt

# saved ahead of the extraction, which drops the router's patches
write_checkpoint 5_eco

# timing on the extracted result
extract_wires $results/5_eco.spef
report_checks -path_delay max -group_path_count 5 > $reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_eco_hold.rpt
report_worst_slack -max > $reports/5_eco.rpt
report_tns -max >> $reports/5_eco.rpt
report_worst_slack -min >> $reports/5_eco.rpt
report_tns -min >> $reports/5_eco.rpt

