source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/floorplan.tcl

open_design netlist
set block [ord::get_db_block]
set db [ord::get_db]

set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set channel 30.0
set channel_x [grid_down $channel $site_width]
set channel_y [grid_down $channel $row_height]
set aspect 1.3
set utilization 0.62

# partitions
set stage [$db findMaster jd_stage]
set stage_width [microns [$stage getWidth]]
set stage_height [microns [$stage getHeight]]
set stage_keep_out $row_height

# x span of a group of partition pins in the partition's own frame
proc pin_span {master pattern} {
  set low inf
  set high -inf
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  return [list $low $high]
}

# band stacks, listed from south to north
set input_stack [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set second_stack [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set output_stack {}
foreach macro [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  if {[string match *resp* [$macro getName]]} {
    lappend second_stack $macro
  } else {
    lappend output_stack $macro
  }
}
# Each SRAM has a channel of rows below it for the flops at its pins. The
# stacks stay short, so that the buses to the hub pass above them.
set channel_rows 12
set keep_out_south $row_height
set keep_out_east [expr {21 * $site_width}]

proc stack_height {stack} {
  global channel_rows row_height
  set height 0.0
  foreach macro $stack {
    lassign [master_size $macro] width macro_height
    set height [expr {$height + $channel_rows * $row_height + [grid_up $macro_height $row_height]}]
  }
  return $height
}

proc stack_width {stack} {
  set widest 0.0
  foreach macro $stack {
    set widest [expr {max($widest, [lindex [master_size $macro] 0])}]
  }
  return $widest
}

proc stack_blocked_area {stack} {
  global keep_out_south keep_out_east row_height
  set area 0.0
  foreach macro $stack {
    lassign [master_size $macro] width height
    set area [expr {$area + ($width + $keep_out_east) * ([grid_up $height $row_height] + $keep_out_south)}]
  }
  return $area
}

# The hub at the central channel's foot spans stage 1's input group and stage
# 4's output group, which faces down after the R180 turn. The input stack and
# the second stack stand west of it, one plain channel apart, so the left
# column moves east as far as the hub needs.
lassign [pin_span $stage up_*] input_low input_high
lassign [pin_span $stage dn_*] output_low output_high
set second_x [grid_up [expr {$margin_x + [stack_width $input_stack] + $keep_out_east + $channel_x}] $site_width]
set second_east [expr {$second_x + [stack_width $second_stack] + $keep_out_east}]
set left_x [grid_up [expr {max($margin_x, $second_east + $channel_x - $input_low)}] $site_width]
set right_x [expr {$left_x + $stage_width + $channel_x}]
set hub_west [expr {$left_x + $input_low}]
set hub_east [expr {$right_x + $stage_width - $output_low}]

# die at 1.3:1, widened west of the partitions until the band holds the
# stacks and the top's cells at the target utilization
set area [cell_area]
set tallest [expr {max([stack_height $input_stack], [stack_height $second_stack], [stack_height $output_stack])}]
set stage_block [expr {($stage_width + 2 * $stage_keep_out) * ($stage_height + 2 * $stage_keep_out)}]
set sram_block [expr {[stack_blocked_area $input_stack] + [stack_blocked_area $second_stack] + [stack_blocked_area $output_stack]}]
set core_width [expr {$right_x + $stage_width - $margin_x}]
set widened 0.0
while {1} {
  set die_width [expr {$core_width + 2 * $margin_x}]
  set core_height [grid_down [expr {$die_width / $aspect - 2 * $margin_y}] $row_height]
  set band_height [grid_down [expr {$core_height - 2 * $stage_height - 2 * $channel_y}] $row_height]
  set free_area [expr {$core_width * $core_height - 4 * $stage_block - $sram_block}]
  if {$band_height >= $tallest + $stage_keep_out && $area <= $utilization * $free_area} {
    break
  }
  set core_width [expr {$core_width + 10 * $site_width}]
  set widened [expr {$widened + 10 * $site_width}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
foreach name {left_x right_x hub_west hub_east} {
  set $name [expr {[set $name] + $widened}]
}

# the output stack stands flush with the east edge, clear of the hub
set output_x [grid_down [expr {$margin_x + $core_width - [stack_width $output_stack] - $site_width}] $site_width]
if {$output_x < $hub_east + $channel_x} {
  error "the output stack at $output_x um reaches into the hub, which ends at $hub_east um"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks
set_routing_layers -signal Metal2-TopMetal2

# power domains
set upf upf/jd_top.upf
if {[info exists ::env(UPF)]} {
  set upf $::env(UPF)
}
read_upf -file $upf

# partitions, logic facing the central channel
set lower_y [expr {$margin_y + $band_height}]
set upper_y [expr {$lower_y + $stage_height + $channel_y}]
foreach {name x y orientation} [list \
    u_stage1 $left_x $lower_y R0 \
    u_stage2 $left_x $upper_y R0 \
    u_stage3 $right_x $upper_y R180 \
    u_stage4 $right_x $lower_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  keep_out [expr {[microns [$box xMin]] - $stage_keep_out}] [expr {[microns [$box yMin]] - $stage_keep_out}] \
    [expr {[microns [$box xMax]] + $stage_keep_out}] [expr {[microns [$box yMax]] + $stage_keep_out}]
}

# A domain of partitions covers them and the row channel between them, which
# gets no top cells since its rails would belong to neither grid.
foreach domain [$block getPowerDomains] {
  set elements [$domain getElements]
  if {[llength $elements] == 0} {
    continue
  }
  set box [[$block findInst [lindex $elements 0]] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach element $elements {
    set box [[$block findInst $element] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set_domain_area [$domain getName] -area [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  keep_out [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# band stacks, pins facing south to their channels
foreach {stack x} [list $input_stack $margin_x $second_stack $second_x $output_stack $output_x] {
  set y $margin_y
  foreach macro $stack {
    lassign [master_size $macro] width height
    set y [expr {$y + $channel_rows * $row_height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
    set top [expr {$y + [grid_up $height $row_height]}]
    set box [$macro getBBox]
    keep_out [microns [$box xMin]] [expr {$y - $keep_out_south}] [expr {[microns [$box xMax]] + $keep_out_east}] $top
    set y $top
  }
}
cut_rows -row_min_width 20

# The clamp of stage 3's up_ready returns to stage 2, so it stands in the
# always-on rows at the north end of the central channel, between both pins.
set clamp_x [grid_down [expr {$right_x - $channel_x / 2}] $site_width]
set clamp_y [grid_down [expr {$upper_y + $stage_height - 4 * $row_height}] $row_height]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $clamp_y]} {
    set clamp_orient [$row getOrient]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_clamp_stage3_up_ready* [$inst getName]]} {
    set x [grid_down [expr {$clamp_x - [microns [[$inst getMaster] getWidth]] / 2}] $site_width]
    $inst setOrient $clamp_orient
    $inst setLocation [dbu $x] [dbu $clamp_y]
    $inst setPlacementStatus FIRM
  }
}

# streams on the south edge, each under its stack
set edge_pitch 0.96
set side_pitch 0.84
foreach {patterns stack} [list \
    {smp_valid smp_ready smp_last smp_data*} $input_stack \
    {est_valid est_ready est_last est_data*} $second_stack \
    {sym_valid sym_ready sym_last sym_data*} $output_stack] {
  set names [ports_named $patterns]
  set box [[lindex $stack 0] getBBox]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set start [grid_down [expr {$centre - [llength $names] * $edge_pitch / 2}] $site_width]
  place_pin_row $names south $start 1 $edge_pitch Metal4
}

# clocks, resets, ring, power control and scan on the west edge, in the band
set west_pins [ports_named {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* pwr_off_req pwr_off_ack scan_en scan_mode scan_in* scan_out*}]
set start [grid_down [expr {$margin_y + $band_height / 2 - [llength $west_pins] * $side_pitch / 2}] 0.42]
place_pin_row $west_pins west $start 1 $side_pitch Metal3

set report [open $reports/1_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.2f x %.2f um, band %.2f um high" $core_width $core_height $band_height]
puts $report [format "partition %.2f x %.2f um, channels %.2f um across and %.2f um between rows" \
  $stage_width $stage_height $channel_x $channel_y]
puts $report [format "hub %.2f to %.2f um, west strip widened by %.2f um" $hub_west $hub_east $widened]
puts $report [format "cell area %.0f um2 with scan flops, free core %.0f um2, utilization %.1f%%" \
  $area $free_area [expr {100 * $area / $free_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}
close $report

write_checkpoint 1_floorplan
