source [file dirname [info script]]/common.tcl

open_design $results/2_pdn.odb
set_wire_values
set timed [expr {[llength [all_clocks]] > 0}]

# The obstructions go in once the grid stands, since they bind the signal
# router alone.
if {$level eq "jd_top"} {
  block_partitions
}

# global placement
switch $level {
  jd_stage { set density 0.70 }
  jd_top   { set density 0.68 }
}
# The placer may not buffer or resize here, since the chains are stitched on
# this netlist and a buffer on a scan port would hide it from the stitching.
if {$timed} {
  global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
} else {
  global_placement -density $density -routability_driven
}

place_capture_flops

# chains are stitched by location once the cells have one
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}

# Every port that switches gets a buffer of its own, once the chains stand.
buffer_ports

# electrical repair and legal placement
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
optimize_mirroring
check_placement -verbose

set report [open $reports/3_place.rpt w]
set area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count
}
puts $report [format "standard cells %d, area %.0f um2" $count $area]
close $report

if {$timed} {
  report_checks -path_delay max -group_path_count 5 > $reports/3_place_setup.rpt
  report_worst_slack -max >> $reports/3_place.rpt
  report_tns >> $reports/3_place.rpt
}
report_design_area >> $reports/3_place.rpt

write_checkpoint 3_place
