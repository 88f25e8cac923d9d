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

# band SRAMs
# Every SRAM has its pins on its south edge and a channel of rows below it for
# the flops at its pins. The SRAMs stand side by side in tiers, so that each
# channel opens onto the band's logic. Only the two output SRAMs, whose traffic
# is small, stand one above the other.
set input_tier [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set estimates [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set response_tier {}
set output_stack {}
foreach macro [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  if {[string match *resp* [$macro getName]]} {
    lappend response_tier $macro
  } else {
    lappend output_stack $macro
  }
}
set channel_rows 12
# The channel under the output stack also holds the output buffer between the
# SRAMs' pins and the sym_ pins below, so it is twice as high.
set output_channel_rows [list 24 12]
set keep_out_south $row_height
# one free row above each SRAM too, for the kit's n-well rule NW.b1
set keep_out_north $row_height
set keep_out_east [expr {21 * $site_width}]

proc tier_width {tier} {
  global keep_out_east
  set width 0.0
  foreach macro $tier {
    set width [expr {$width + [lindex [master_size $macro] 0] + $keep_out_east}]
  }
  return $width
}

proc tier_height {tier} {
  global row_height
  set height 0.0
  foreach macro $tier {
    set height [expr {max($height, [grid_up [lindex [master_size $macro] 1] $row_height])}]
  }
  return $height
}

proc blocked_area {macros} {
  global keep_out_south keep_out_north keep_out_east row_height
  set area 0.0
  foreach macro $macros {
    lassign [master_size $macro] width height
    set area [expr {$area + ($width + $keep_out_east) * ([grid_up $height $row_height] + $keep_out_south + $keep_out_north)}]
  }
  return $area
}

# The hub at the central channel's foot spans stage 1's input group and stage
# 4's output group, which faces down after the R180 turn. The input tier and
# the estimates stand west of it and the response tier and the output stack
# east of it, each at least one plain channel away, so the left column moves
# east as far as the input tier needs.
lassign [pin_span $stage up_*] input_low input_high
lassign [pin_span $stage dn_*] output_low output_high
set west_end [expr {$margin_x + [tier_width $input_tier]}]
set east_width [tier_width $response_tier]
set left_x [grid_up [expr {max($margin_x, $west_end + $channel_x - $input_low)}] $site_width]
set right_x [expr {$left_x + $stage_width + $channel_x}]
set hub_west [expr {$left_x + $input_low}]
set hub_east [expr {$right_x + $stage_width - $output_low}]

# The west side holds the input tier at the south edge, by the smp_ pins, and
# the estimates under stage 1 beside the hub. The east side holds the response
# tier under stage 4 and the output stack at its east end, so the matched
# filter between the response tier and the hub has an area as high as the
# band.
set output_height 0.0
foreach macro $output_stack rows $output_channel_rows {
  set output_height [expr {$output_height + $rows * $row_height + [tier_height $macro]}]
}
set tallest [expr {max(
  [tier_height $input_tier] + [tier_height $estimates] + 2 * $channel_rows * $row_height,
  [tier_height $response_tier] + $channel_rows * $row_height + $output_height)
  + $keep_out_south}]

# die at 1.3:1, widened west of the partitions so that the band holds the
# tiers and the top's cells at the target utilization
# The outline was frozen with the RTL, widened by 33.60 um for that netlist's
# cells at 62%, and stays fixed while the logic changes. The channels and the
# north margin are kept out, so the free area is the band's alone.
set area [cell_area]
set sram_block [blocked_area [concat $input_tier $estimates $response_tier $output_stack]]
set widened 33.60
set core_width [expr {$right_x + $stage_width - $margin_x + $widened}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [grid_down [expr {$die_width / $aspect - 2 * $margin_y}] $row_height]
set band_height [grid_down [expr {$core_height - 2 * $stage_height - 2 * $channel_y}] $row_height]
set free_area [expr {$core_width * ($band_height - $stage_keep_out) - $sram_block}]
if {$band_height < $tallest + $stage_keep_out} {
  error "the band of $band_height um cannot hold the SRAM tiers"
}
set die_height [expr {$core_height + 2 * $margin_y}]
foreach name {left_x right_x hub_west hub_east} {
  set $name [expr {[set $name] + $widened}]
}

# the response tier stands flush with the east edge, clear of the hub
set east_x [grid_down [expr {$margin_x + $core_width - $east_width + $keep_out_east - $site_width}] $site_width]
if {$east_x < $hub_east + $channel_x} {
  error "the response tier at $east_x um reaches into the hub, which ends at $hub_east um"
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

# The tap bypass stands at the central channel's foot, under the hub. Its
# multiplexers carry no name of their own after synthesis, and unheld the
# placer split them between the band and the north margin, which sent both
# taps a millimetre north and back. They are found as the gates between the
# taps and the bypass registers, and held with the registers and the clamps of
# stage 4's tap in a region over the hub's top rows.
proc tap_bypass_cells {} {
  set block [ord::get_db_block]
  set members {}
  set front {}
  foreach name {u_stage2 u_stage4} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[string match tap_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [lsearch -exact $members $inst] >= 0} {
          continue
        }
        lappend members $inst
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $members
}
# The region starts east of stage 1's link pins. Over the whole hub it took
# the rows under those pins, and the diodes of 21 of them were legalized into
# the central channel, whose foot then carried the link's wires as well.
set bypass_west [expr {$left_x + $input_high + $row_height}]
set bypass_region [odb::dbRegion_create $block tap_bypass]
$bypass_region setRegionType INCLUSIVE
odb::dbBox_create $bypass_region [dbu $bypass_west] [dbu [expr {$lower_y - $stage_keep_out - $channel_rows * $row_height}]] \
  [dbu $hub_east] [dbu [expr {$lower_y - $stage_keep_out}]]
set bypass_group [odb::dbGroup_create $bypass_region tap_bypass]
set bypass_cells [tap_bypass_cells]
foreach inst $bypass_cells {
  $bypass_group addInst $inst
}
set registers 0
foreach inst $bypass_cells {
  incr registers [string match "u_tap_bypass.*" [$inst getName]]
}
puts "tap bypass region: [llength $bypass_cells] cells, $registers of them bypass registers"

# band SRAMs, pins facing south
proc place_tier {tier x y} {
  global keep_out_south keep_out_north keep_out_east row_height
  foreach macro $tier {
    set height [grid_up [lindex [master_size $macro] 1] $row_height]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
    set box [$macro getBBox]
    keep_out [microns [$box xMin]] [expr {$y - $keep_out_south}] [expr {[microns [$box xMax]] + $keep_out_east}] \
      [expr {$y + $height + $keep_out_north}]
    set x [expr {[microns [$box xMax]] + $keep_out_east}]
  }
}
set estimates_x [grid_down [expr {$west_end - [tier_width $estimates]}] $site_width]
place_tier $input_tier $margin_x [expr {$margin_y + $channel_rows * $row_height}]
place_tier $estimates $estimates_x [expr {$lower_y - $stage_keep_out - [tier_height $estimates]}]
place_tier $response_tier $east_x [expr {$lower_y - $stage_keep_out - [tier_height $response_tier]}]
# A plain channel east of the output stack joins the channel between its SRAMs
# to the one below them.
set x [grid_down [expr {$margin_x + $core_width - $channel_x - [tier_width [lindex $output_stack 0]]}] $site_width]
set y $margin_y
foreach macro $output_stack rows $output_channel_rows {
  set y [expr {$y + $rows * $row_height}]
  place_tier $macro $x $y
  set y [expr {$y + [tier_height $macro]}]
}
cut_rows -row_min_width 20

# Rows of the row channels that run on into the switched domain's area would
# carry rails of both grids, so they end one keep-out short of it.
foreach domain [$block getPowerDomains] {
  if {[llength [$domain getElements]] == 0} {
    continue
  }
  lassign [$domain getArea] has_area domain_box
  set row_end [expr {[$domain_box xMin] - [dbu $stage_keep_out]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$domain_box yMin] || [$row_box yMin] >= [$domain_box yMax] || [$row_box xMax] <= $row_end} {
      continue
    }
    set site [$row getSite]
    set row_name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set sites [expr {($row_end - [$row_box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites * $site_width >= 20.0} {
      odb::dbRow_create $block $row_name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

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

# The channels and the north margin take no top logic, which would otherwise
# spread there from a full band, far from its SRAMs and the hub. Three spots
# stay open: the east end of the row channel between stages 1 and 2, the north
# margin over the hub, and the always-on rows of the clamp. The links between
# partitions get buffers at placement, and a buffer that finds no room by its
# link is legalized into the band and pulls the link down the central channel.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
set link_west [expr {$hub_west - $channel_x}]
set link_east [expr {$hub_east + $channel_x}]
set row_east [expr {$left_x + $stage_width}]
# The row spot also holds the taps' first buffers and u_stage2's input
# diodes. At the hub's width it ran full, and the routed repair legalized a
# buffer of u_stage2's up_kind into the north margin, a millimetre away, whose
# wire then broke the antenna rule at the pin (ratio 883 against 200).
set row_spot_west [expr {min($link_west, $row_east - 400.0)}]
set row_south [expr {$lower_y + $stage_height + $stage_keep_out}]
set row_north [expr {$upper_y - $stage_keep_out}]
set clamp_west [expr {$left_x + $stage_width + $stage_keep_out}]
set clamp_east [expr {$right_x - $stage_keep_out}]
set clamp_south [expr {$clamp_y - $row_height}]
set margin_south [expr {$upper_y + $stage_height + $stage_keep_out}]
keep_out $core_west [expr {$lower_y - $stage_keep_out}] $clamp_west $row_south
keep_out $clamp_east [expr {$lower_y - $stage_keep_out}] $core_east $row_south
keep_out $core_west $row_south $row_spot_west $row_north
keep_out $row_east $row_south $core_east $row_north
keep_out $core_west $row_north $clamp_west $clamp_south
keep_out $clamp_east $row_north $core_east $clamp_south

# The central channel beside the partitions is closed to global placement
# alone. The repeaters of the taps and of the partitions' controls, and the
# ties and diodes at the partitions' channel pins, then stand by their nets
# instead of in the row spot, from which every tap ran back down the channel.
# Its ends by the hub and by the row channel stay closed, since the taps and
# links turn there.
set turn 30.0
keep_out $clamp_west [expr {$lower_y - $stage_keep_out}] $clamp_east $lower_y
soft_keep_out $clamp_west $lower_y $clamp_east [expr {$lower_y + $stage_height - $turn}]
keep_out $clamp_west [expr {$lower_y + $stage_height - $turn}] $clamp_east $row_south
keep_out $clamp_west $row_north $clamp_east [expr {$upper_y + $turn}]
soft_keep_out $clamp_west [expr {$upper_y + $turn}] $clamp_east $clamp_south
keep_out $core_west $clamp_south $clamp_west $margin_south
keep_out $clamp_east $clamp_south $core_east $margin_south
keep_out $core_west $margin_south $link_west $core_north
keep_out $link_east $margin_south $core_east $core_north

# streams on the south edge, each centred under its SRAMs
set edge_pitch 0.96
set side_pitch 0.84
foreach {patterns tier} [list \
    {smp_valid smp_ready smp_last smp_data*} $input_tier \
    {est_valid est_ready est_last est_data*} $estimates \
    {sym_valid sym_ready sym_last sym_data*} $output_stack] {
  set names [ports_named $patterns]
  set west [microns [[[lindex $tier 0] getBBox] xMin]]
  set east [microns [[[lindex $tier end] getBBox] xMax]]
  set start [grid_down [expr {($west + $east) / 2 - [llength $names] * $edge_pitch / 2}] $site_width]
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
puts $report [format "cell area %.0f um2 with scan flops, free band %.0f um2, utilization %.1f%%" \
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
