source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/floorplan.tcl

open_design netlist
set block [ord::get_db_block]

set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# macro column
# Each SRAM has a channel of rows below it for the capture and input flops at
# its pins. Twelve rows give the 140 signals of one macro two horizontal layers
# to the logic, and the row next to the pins stays empty for pin access.
set macros [instances_of $sram_masters]
set channel_rows 12
set keep_out_south $row_height
# A row of cells right above a 256x64 SRAM put its n-well within 1.8 um of the
# SRAM's own (rule NW.b1 of the kit's deck), so one row stays free there too.
set keep_out_north $row_height
set keep_out_east [expr {21 * $site_width}]

set column_height 0.0
set column_width 0.0
set blocked_area 0.0
foreach macro $macros {
  lassign [master_size $macro] width height
  set column_width [expr {max($column_width, $width + $keep_out_east)}]
  set column_height [expr {$column_height + $channel_rows * $row_height + [grid_up $height $row_height]}]
  set blocked_area [expr {$blocked_area + ($width + $keep_out_east) * ([grid_up $height $row_height] + $keep_out_south + $keep_out_north)}]
}

# pin groups
set input_pins [ports_named {up_valid up_ready up_kind* up_last up_data* ring_in_* scan_in*}]
set output_pins [ports_named {dn_valid dn_ready dn_kind* dn_last dn_data* ring_out_* scan_out*}]
set tap_pins [ports_named {tap_valid tap_last tap_data*}]
set control_pins [ports_named {clk rst_n ring_clk ring_rst_n scan_en scan_mode stage_id*}]
set edge_pitch 0.96
set side_pitch 0.84
set pin_end_offset 20.16

# core
# The outline was frozen with the RTL, from that netlist's 774,948 um2 of cells
# with scan flops at 63% and a die of 1.3:1 for four copies with the top's
# channels and SRAM band. The top is planned around it, so it stays fixed
# while the logic changes.
set core_width 1736.64
set core_height 1009.26
set area [cell_area]
set least_width [grid_up [expr {$column_width + [llength $input_pins] * $edge_pitch + $pin_end_offset}] $site_width]
if {$core_width < $least_width || $core_height < $column_height} {
  error "the frozen core of $core_width x $core_height um cannot hold the macro column and the pins"
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks
set_routing_layers -signal Metal2-TopMetal1

# Macros from south to north, pins facing their channel. The rows that the
# core has beyond the column are shared out among the channels, since cells
# north of the column would reach the channels only around the macros.
set spare_rows [expr {round(($core_height - $column_height) / $row_height)}]
#
# Only the rows next to the pins are open to placement. Filled with other
# logic, the spare rows sent its nets east through the channel's mouth, and
# global routing of the partition overflowed by 4,237 tracks on 1,733 gcell
# edges there. A soft blockage over them leaves 19 tracks on 19 edges, and the
# rows stay free for the wires and for the repairs' cells.
set y $margin_y
set index 0
foreach macro $macros {
  lassign [master_size $macro] width height
  set rows [expr {$channel_rows + $spare_rows / [llength $macros] + ($index < $spare_rows % [llength $macros])}]
  set channel_floor $y
  set y [expr {$y + $rows * $row_height}]
  incr index
  set open_floor [expr {$y - ($channel_rows + 1) * $row_height}]
  if {$open_floor > $channel_floor} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $margin_x] [dbu $channel_floor] \
      [dbu [expr {$margin_x + $width}]] [dbu $open_floor]]
    $blockage setSoft
  }
  place_macro -macro_name [$macro getName] -location [list $margin_x $y] -orientation R0
  set top [expr {$y + [grid_up $height $row_height]}]
  set east [microns [[$macro getBBox] xMax]]
  keep_out $margin_x [expr {$y - $keep_out_south}] [expr {$east + $keep_out_east}] [expr {$top + $keep_out_north}]
  set y $top
}
cut_rows -row_min_width 20

# pins
set east_end [expr {$die_width - $pin_end_offset}]
place_pin_row $input_pins south $east_end -1 $edge_pitch Metal4
place_pin_row $output_pins north $east_end -1 $edge_pitch Metal4
place_pin_row $tap_pins east $pin_end_offset 1 $side_pitch Metal3
# The clock nets arrive with a wider rule, which broke Metal3 spacing at the
# clock pin of u_stage2 with the controls at the plain pitch, so they stand
# four pitches apart.
set control_pitch [expr {4 * $side_pitch}]
set middle [grid_down [expr {$die_height / 2 - [llength $control_pins] * $control_pitch / 2}] 0.42]
place_pin_row $control_pins east $middle 1 $control_pitch Metal3

set free_area [expr {$core_width * $core_height - $blocked_area}]
set report [open $reports/1_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, column %.2f um high" $die_width $die_height $column_height]
puts $report [format "core %.2f x %.2f um" $core_width $core_height]
puts $report [format "cell area %.0f um2 with scan flops, free core %.0f um2, utilization %.1f%%" \
  $area $free_area [expr {100 * $area / $free_area}]]
foreach macro $macros {
  set box [$macro getBBox]
  puts $report [format "%s %s at %.2f %.2f %s" [$macro getName] [[$macro getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$macro getOrient]]
}
close $report

write_checkpoint 1_floorplan
