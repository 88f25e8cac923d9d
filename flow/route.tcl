source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_design $results/4_cts.odb
set_wire_values

# A diode beside every partition input of the top
if {$level eq "jd_top"} {
  add_input_diodes antenna_route
}

# global route
# A crowded Metal2 slows the detailed router most, so the lower layers keep
# more room in reserve than the upper ones. The top's channels hold only
# repeaters, ties and diodes, so there the reserve on Metal2 is 30%, which the
# central channel needs for the taps. Over the band a region cut of 50% brings
# it back to 65%. The cut ends at the pin edge of the SRAM row under the
# partitions. Up to the partitions it halved Metal2 at the central channel's
# foot, where the taps and controls turn into the band, and that foot held 37
# of the 50 tracks of overflow.
set_global_routing_layer_adjustment Metal2 0.65
if {$level eq "jd_top"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band_north [microns [[[$block findInst u_resp0.u_macro] getBBox] yMin]]
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_region_adjustment [list [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] $band_north] -layer Metal2 -adjustment 0.5
}
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/5_route_congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas -iterations 3

# fill before the detailed route; decap cells break the kit's Metal1 rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# A second call goes on from the first one's wires; on a clean route it
# returns at once.
detailed_route -output_drc $reports/5_route_drc.rpt
detailed_route -output_drc $reports/5_route_drc.rpt

check_antennas -report_file $reports/5_route_antennas.rpt

report_checks -path_delay max -group_path_count 5 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_route_hold.rpt
report_worst_slack -max > $reports/5_route.rpt
report_tns -max >> $reports/5_route.rpt
report_worst_slack -min >> $reports/5_route.rpt
report_tns -min >> $reports/5_route.rpt

write_checkpoint 5_route
