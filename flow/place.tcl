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
# At the top a density of 0.68 left 26 tracks of global-route overflow on 19
# edges in the band, between the matched filter and u_resp0's read pins, once
# the top's operand registers had clock gates of their own. At 0.64 the band's
# cells spread and 10 tracks on 10 edges remain, as in release 1.1.
switch $level {
  jd_stage { set density 0.70 }
  jd_top   { set density 0.64 }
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
share_block_ties {^A_(BIST_DIN|BIST_BM|BIST_ADDR|BM)\[}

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
