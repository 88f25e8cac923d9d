# Sourced by the placement step after global placement, so the chains follow
# the cells' first locations and detailed placement legalizes any new buffer.

# the clock port that drives a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the net on a pin, made if the pin has none
proc scan_net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

# a flop whose reset pin is driven by logic, not by a tie cell
proc scan_flop_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock gate that drives a pin through buffers and inverters, else the net
proc scan_clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc scan_corners {members} {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [scan_center [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  return [list [list $x_low $y_low] [list $x_low $y_high] [list $x_high $y_low] [list $x_high $y_high]]
}

# flops in the order of a walk from a point to the nearest flop not yet taken
proc scan_walk {members x y} {
  set left {}
  foreach inst $members {
    lappend left [list $inst {*}[scan_center [$inst getBBox]]]
  }
  set ordered {}
  while {[llength $left]} {
    set best inf
    set nearest 0
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lassign [lindex $left $nearest] inst x y
    lappend ordered $inst
    set left [lreplace $left $nearest $nearest]
  }
  return $ordered
}

proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set chain_clocks {clk {0 1 2} ring_clk {3}}

  # scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
  }

  # The flops of one clock are ordered by clock gate, since a hop between
  # branches of the tree costs hold cells, each branch by a walk to the nearest
  # flop from the scan inputs or the last branch's end, then cut into that
  # clock's chains.
  set chains {}
  set chain_clock {}
  dict for {clock indices} $chain_clocks {
    foreach index $indices {
      dict set chains $index {}
      dict set chain_clock $index $clock
    }
  }
  dict for {clock members} $flops {
    set groups {}
    foreach inst $members {
      dict lappend groups [scan_clock_branch [$inst findITerm CLK]] $inst
    }
    set first_chain [lindex [dict get $chain_clocks $clock] 0]
    lassign [scan_center [[$block findBTerm "scan_in\[$first_chain\]"] getBBox]] pin_x pin_y
    set ordered {}
    while {[dict size $groups]} {
      set nearest ""
      set best inf
      dict for {branch group} $groups {
        foreach corner [scan_corners $group] {
          lassign $corner x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $branch
          }
        }
      }
      set part [scan_walk [dict get $groups $nearest] $pin_x $pin_y]
      lappend ordered {*}$part
      lassign [scan_center [[lindex $part end] getBBox]] pin_x pin_y
      dict unset groups $nearest
    }

    set indices [dict get $chain_clocks $clock]
    set count [llength $indices]
    set start 0
    foreach index $indices {
      set length [expr {([llength $ordered] + $count - 1 - [lsearch $indices $index]) / $count}]
      dict set chains $index [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
    }
  }

  # Where the scan input feeds a partition (the top), the partitions keep their
  # joins from the RTL, scan_in to u_stage1 to u_stage4, and the level's own
  # flops follow the last partition's clamped scan output. The equivalence
  # check then finds every partition scan input where the RTL has it. The
  # level's part of such a chain runs back toward the ports.
  set after_partitions {}
  dict for {index members} $chains {
    set partition_fed 0
    foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition_fed 1
      }
    }
    if {$partition_fed} {
      dict set chains $index [lreverse $members]
      lappend after_partitions $index
    }
  }

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach the port or the next partition beside the second stage.
  dict for {index members} $chains {
    if {![llength $members]} {
      puts "scan: warning, chain $index has no flops and joins its input to its output"
      continue
    }
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![regexp {(^|\.)first_stage(\$|$)} [[lindex $members $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    if {$position != $last} {
      set moved [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $moved
      dict set chains $index $members
    }
  }

  # Where the level's last flop drives scan_out, it must be one that a reset
  # clears, or the port stays unknown after reset until data reaches that flop.
  foreach index $after_partitions {
    set members [dict get $chains $index]
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      set candidate [lindex $members $position]
      if {[scan_flop_has_reset $candidate] && ![regexp {(^|\.)first_stage(\$|$)} [$candidate getName]]} {
        break
      }
    }
    if {$position >= 0 && $position != $last} {
      set members [lreplace $members $position $position]
      lappend members $candidate
      dict set chains $index $members
    } elseif {$position < 0} {
      # a chain of gated branches without resets borrows one from another chain
      # of its clock, never that chain's last flop
      set candidate ""
      dict for {donor donated} $chains {
        if {$donor == $index || [dict get $chain_clock $donor] ne [dict get $chain_clock $index]} {
          continue
        }
        for {set position [expr {[llength $donated] - 2}]} {$position >= 0} {incr position -1} {
          set flop [lindex $donated $position]
          if {[scan_flop_has_reset $flop] && ![regexp {(^|\.)first_stage(\$|$)} [$flop getName]]} {
            set candidate $flop
            dict set chains $donor [lreplace $donated $position $position]
            break
          }
        }
        if {$candidate ne ""} {
          break
        }
      }
      if {$candidate eq ""} {
        error "scan: chain $index has no flop with a reset to end on"
      }
      lappend members $candidate
      dict set chains $index $members
    }
  }

  # stitch
  set tie_nets {}
  set tie_cells {}
  set report [open $::env(RESULTS)/reports/scan_chains.rpt w]
  puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops wire_um "first, last"]
  set units [$block getDbUnitsPerMicron]
  dict for {index members} [lsort -stride 2 -integer -index 0 $chains] {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_net $head
    lassign [scan_center [[$block findBTerm "scan_in\[$index\]"] getBBox]] last_x last_y
    if {$index in $after_partitions} {
      # the level's flops start from the net that drives scan_out, and the
      # last of them takes over the port
      set output [$block findBTerm "scan_out\[$index\]"]
      set previous_net [$output getNet]
      set head $previous_net
      $output disconnect
      # the net keeps the port's name, which a netlist would join to the port
      $previous_net rename "scan_clamped_$index"
      lassign [scan_center [$output getBBox]] last_x last_y
    }
    set wire 0
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous_net
      set scan_enable_pin [$inst findITerm SCE]
      if {[$scan_enable_pin getNet] ne $scan_enable} {
        if {[$scan_enable_pin getNet] ne "NULL"} {
          $scan_enable_pin disconnect
        }
        $scan_enable_pin connect $scan_enable
      }
      set previous_net [scan_net_of $block [$inst findITerm Q]]
      lassign [scan_center [$inst getBBox]] x y
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }

    # the chain's end: the port taken over, else the level's output
    if {$index in $after_partitions} {
      set output [$block findBTerm "scan_out\[$index\]"]
      $output connect $previous_net
      lassign [scan_center [$output getBBox]] x y
    } else {
      set output [$block findBTerm "scan_out\[$index\]"]
      set output_net [$output getNet]
      set driver ""
      foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan: scan_out\[$index\] has no driver to take over"
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match sg13g2_buf_* $driver_master]} {
        set buffer_input [$driver_inst findITerm A]
        set tied 0
        foreach iterm [[$buffer_input getNet] getITerms] {
          if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          error "scan: the buffer on scan_out\[$index\] is not fed by a tie"
        }
        lappend tie_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
      } elseif {[string match sg13g2_tie* $driver_master]} {
        $driver disconnect
        lappend tie_cells $driver_inst
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm X] connect $output_net
      } else {
        error "scan: scan_out\[$index\] is driven by $driver_master, not by a tie"
      }
      lassign [scan_center [$output getBBox]] x y
    }
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

    # walk the chain as wired
    set net $head
    set walked {}
    while {[llength $walked] <= [llength $members]} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend walked $next
      set net [[$next findITerm Q] getNet]
    }
    if {$walked ne $members} {
      error "scan: chain $index walks [llength $walked] flops, not the [llength $members] stitched"
    }

    set ends [lmap inst [lrange $members 0 0] {$inst getName}]
    if {[llength $members] > 1} {
      lappend ends [[lindex $members end] getName]
    }
    puts $report [format "%-6d %-9s %6d %10.0f  %s" $index [dict get $chain_clock $index] \
      [llength $members] [expr {double($wire) / $units}] [join $ends ", "]]
  }
  close $report

  # ties that no longer drive anything
  foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      lappend tie_cells {*}$drivers
    }
  }
  foreach cell [lsort -unique $tie_cells] {
    set connected 0
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set connected 1
      }
    }
    if {!$connected} {
      odb::dbInst_destroy $cell
    }
  }

  # chain order, for the shift simulation
  set order [open $::env(RESULTS)/reports/scan_chains.tsv w]
  dict for {index members} [lsort -stride 2 -integer -index 0 $chains] {
    set position 0
    foreach inst $members {
      puts $order "$index\t$position\t[$inst getName]"
      incr position
    }
  }
  close $order
}

stitch_scan_chains
