read_db $::env(CHECKPOINT)
set level $::env(LEVEL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc judge {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $what"
  } else {
    incr failed
    puts "FAIL: $what"
  }
}

proc um {units} {
  global block
  return [expr {double($units) / [$block getDbUnitsPerMicron]}]
}

# targets
switch $level {
  jd_stage {
    set utilization 63.0
    set top_layer TopMetal1
    set pin_sides {
      south {up_* ring_in_* scan_in*}
      north {dn_* ring_out_* scan_out*}
      east {tap_* clk rst_n ring_clk ring_rst_n scan_en scan_mode stage_id*}
    }
  }
  jd_top {
    set utilization 62.0
    set top_layer TopMetal2
    set pin_sides {
      south {smp_* est_* sym_*}
      west {clk rst_n ring_* pwr_* scan_*}
    }
  }
}
# The floorplan sizes a level for its synthesized cells, and placement repair
# then adds 4 to 5% of cell area, so a placed level may stand up to four points
# above its target, and no more than five below it.
set over_allowance 4.0
set under_allowance 5.0
set channel_limit 30.0

# blocks and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_antenna* [$master getName]]} {
    lappend cells $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

# routing layers
set tech [[ord::get_db] getTech]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
judge [expr {[$highest getName] eq $top_layer}] "signal routing ends on [$highest getName], target $top_layer"

# utilization: cell area over the rows that no blockage covers
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach blockage $blockages {
    if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
      set low [expr {max([$blockage xMin], [$box xMin])}]
      set high [expr {min([$blockage xMax], [$box xMax])}]
      if {$high > $low} {
        lappend spans [list $low $high]
      }
    }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} {
      incr covered [expr {$high - $low}]
      set reach $high
    }
  }
  set free [expr {$free + [um [expr {[$box dx] - $covered}]] * [um [$box dy]]}]
}
set area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$free > 0 ? 100.0 * $area / $free : 100.0}]
judge [expr {$measured <= $utilization + $over_allowance}] \
  [format "utilization %.1f%% of %.0f um2, at most %.1f%%" $measured $free [expr {$utilization + $over_allowance}]]
judge [expr {$measured >= $utilization - $under_allowance}] \
  [format "utilization %.1f%%, at least %.1f%%" $measured [expr {$utilization - $under_allowance}]]

# keep-outs: every block stands in a blockage, and no cell stands in one
set bare {}
foreach macro $macros {
  set box [$macro getBBox]
  set held 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] && [$blockage yMin] <= [$box yMin] &&
        [$blockage xMax] >= [$box xMax] && [$blockage yMax] >= [$box yMax]} {
      set held 1
    }
  }
  if {!$held} {
    lappend bare [$macro getName]
  }
}
judge [expr {[llength $bare] == 0}] "every block inside a keep-out ([llength $bare] outside: [lrange $bare 0 2])"
set trespassers {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] &&
        [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      lappend trespassers [$inst getName]
      break
    }
  }
}
judge [expr {[llength $trespassers] == 0}] "no cell in a keep-out ([llength $trespassers] inside: [lrange $trespassers 0 2])"

# pin sides
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return none
}
foreach {side patterns} $pin_sides {
  set astray {}
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[pin_side $bterm] ne $side} {
          lappend astray [$bterm getName]
        }
        break
      }
    }
  }
  judge [expr {$count > 0 && [llength $astray] == 0}] \
    "$count pins on the $side edge ([llength $astray] astray: [lrange $astray 0 2])"
}

# x or y span of the pins that match a pattern
proc pin_span {pattern axis} {
  global block
  set low inf
  set high -inf
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [um [$box xMin]])}]
      set high [expr {max($high, [um [$box xMax]])}]
    } else {
      set low [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
    }
  }
  return [list $low $high]
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
switch $level {
  jd_stage {
    # groups at the east end, tap low and controls in the middle of the east edge
    foreach pattern {up_* dn_*} {
      lassign [pin_span $pattern x] low high
      judge [expr {$low > $die_width / 2}] [format "%s pins at %.0f to %.0f um, in the east half" $pattern $low $high]
    }
    lassign [pin_span tap_* y] low high
    judge [expr {$high < $die_height / 3}] [format "tap pins at %.0f to %.0f um, in the south third" $low $high]
    lassign [pin_span clk y] low high
    judge [expr {$low > $die_height / 3 && $high < 2 * $die_height / 3}] \
      [format "clk pin at %.0f um, in the middle third" $low]

    # the SRAM column stands on the west side, each macro R0 with pins south
    foreach macro $macros {
      set box [$macro getBBox]
      judge [expr {[$macro getOrient] eq "R0" && [um [expr {[$box xMin] - [$core xMin]}]] < 1.0}] \
        [format "%s %s at %.1f um from the core's west edge" [$macro getName] [$macro getOrient] \
          [um [expr {[$box xMin] - [$core xMin]}]]]
    }
  }
  jd_top {
    # die shape
    set aspect [expr {$die_width / $die_height}]
    judge [expr {abs($aspect - 1.3) < 0.01}] [format "die %.0f x %.0f um, aspect %.3f, target 1.3" \
      $die_width $die_height $aspect]

    # streams from west to east in the neighbours' order
    lassign [pin_span smp_* x] smp_low smp_high
    lassign [pin_span est_* x] est_low est_high
    lassign [pin_span sym_* x] sym_low sym_high
    judge [expr {$smp_high < $est_low && $est_high < $sym_low}] \
      [format "south edge smp_ %.0f-%.0f, est_ %.0f-%.0f, sym_ %.0f-%.0f um" \
        $smp_low $smp_high $est_low $est_high $sym_low $sym_high]

    # partitions in their places and turns
    set places {
      u_stage1 {west south R0}
      u_stage2 {west north R0}
      u_stage3 {east north R180}
      u_stage4 {east south R180}
    }
    set centre_x 0
    foreach {name place} $places {
      set box [[$block findInst $name] getBBox]
      set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 8}]
    }
    set lowest inf
    foreach {name place} $places {
      lassign $place column row orientation
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        judge 0 "$name is placed"
        continue
      }
      set box [$inst getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
      set other [$block findInst [dict get {u_stage1 u_stage2 u_stage2 u_stage1 u_stage3 u_stage4 u_stage4 u_stage3} $name]]
      set level_row [expr {[$box yMin] < [[$other getBBox] yMin] ? "south" : "north"}]
      judge [expr {$side eq $column && $level_row eq $row && [$inst getOrient] eq $orientation}] \
        "$name $side $level_row [$inst getOrient], target $column $row $orientation"
      set lowest [expr {min($lowest, [$box yMin])}]
    }

    # plain channels between partitions
    set left [[$block findInst u_stage1] getBBox]
    set right [[$block findInst u_stage4] getBBox]
    set upper [[$block findInst u_stage2] getBBox]
    set central [um [expr {[$right xMin] - [$left xMax]}]]
    set across [um [expr {[$upper yMin] - [$left yMax]}]]
    set north [um [expr {[$core yMax] - [$upper yMax]}]]
    foreach {what width} [list "central channel" $central "row channel" $across "north margin" $north] {
      judge [expr {$width > 0 && $width <= $channel_limit}] [format "%s %.2f um, at most %.0f" $what $width $channel_limit]
    }

    # the hub between stage 1's input and stage 4's output holds no SRAM
    set hub_low inf
    set hub_high -inf
    foreach {name pattern} {u_stage1 up_* u_stage4 dn_*} {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          set hub_low [expr {min($hub_low, [$box xMin])}]
          set hub_high [expr {max($hub_high, [$box xMax])}]
        }
      }
    }
    set intruders {}
    foreach macro $macros {
      set box [$macro getBBox]
      if {[[$macro getMaster] getName] ne "jd_stage" && [$box xMin] < $hub_high && [$box xMax] > $hub_low} {
        lappend intruders [$macro getName]
      }
    }
    judge [expr {[llength $intruders] == 0}] \
      [format "hub %.0f to %.0f um free of SRAMs (%s)" [um $hub_low] [um $hub_high] $intruders]

    # SRAMs in the band, pins facing south; west edge pins in the band
    set astray {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne "jd_stage" &&
          ([$macro getOrient] ne "R0" || [[$macro getBBox] yMax] > $lowest)} {
        lappend astray [$macro getName]
      }
    }
    judge [expr {[llength $astray] == 0}] "SRAMs R0 in the band ([llength $astray] astray: $astray)"
    lassign [pin_span clk y] low high
    judge [expr {$high < [um $lowest]}] [format "west pins in the band, clk at %.0f um" $low]
  }
}

# scan chains: from each scan input, through flops and partitions, to its output
proc driven_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The next chain element behind a net: a flop's scan input, a partition's scan
# input or the level's scan output, looked for through buffers and clamps.
proc next_on_chain {net index depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return [list port $bterm]
    }
  }
  foreach iterm [driven_pins $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$index\]"} {
      return [list partition $inst]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [driven_pins $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_on_chain [$output getNet] $index [expr {$depth - 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

proc follow_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_on_chain $net $index 12] kind element
    switch $kind {
      port {
        return [list $flops $last]
      }
      flop {
        set net [[$element findITerm Q] getNet]
        set last [$element getName]
        incr flops
      }
      partition {
        set net [[$element findITerm "scan_out\[$index\]"] getNet]
        set last [$element getName]
      }
      default {
        return [list $flops ""]
      }
    }
  }
  return [list $flops ""]
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match *slgcp* [$master getName]]} {
    incr plain_flops
  }
}
judge [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"
set chained 0
for {set index 0} {$index < 4} {incr index} {
  lassign [follow_chain $index] flops last
  incr chained $flops
  judge [expr {$last ne "" && ![regexp {first_stage} $last]}] \
    "chain $index reaches scan_out\[$index\] through $flops flops, last [expr {$last eq {} ? {none} : $last}]"
}
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
