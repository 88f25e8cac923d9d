set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# corners
array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
# Layout steps time setup and hold at the slow and fast corners together. A
# timing view is written in a session with its own corner alone, or it would
# take the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]

proc read_libraries {} {
  global kit sram_masters cell_corner sram_corner corners level
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach name $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner $name]
    }
    read_liberty {*}$scene $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($name).lib
    foreach master $sram_masters {
      read_liberty {*}$scene $kit/sg13g2_sram/lib/${master}_$sram_corner($name).lib
    }
    if {$level eq "jd_top"} {
      read_liberty {*}$scene $::env(STAGE_VIEWS)/jd_stage_$name.lib
    }
  }
}

proc read_physical {} {
  global kit sram_masters level
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$level eq "jd_top"} {
    read_lef $::env(STAGE_VIEWS)/jd_stage.lef
  }
}

# the checkpoint of the previous stage, or the netlist before the floorplan
proc open_design {checkpoint} {
  global level
  if {$checkpoint eq "netlist"} {
    read_physical
    read_libraries
    read_verilog $::env(NETLIST)
    link_design $level
  } else {
    read_libraries
    read_db $checkpoint
  }
  if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
    # scan_en and scan_mode stay free in the layout, so that shift paths get hold repair
    set ::scan_controls_free 1
    read_sdc $::env(SDC)
  } else {
    puts "note: no constraints read, timing is not judged in this stage"
  }
}

# The kit's pattern rules are the ones that sign-off uses, scaled by about 11%
# at the slow and fast corners. Its magic-based rules read some 2.5 times the
# wire capacitance.
proc extraction_rules_file {} {
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}

# Sign-off scales the capacitance of one nominal extraction for each corner:
# max RC at slow, min RC at fast. The flow's routed timing takes the same
# wires, so that its repairs, reports and the partition's timing views see
# what sign-off will see.
array set wire_scale {
  slow 1.12
  typ  1
  fast 0.88
}

# Extraction of the routed wires, written nominal and read by corner. The
# layout tool's own extraction read 4.1% more capacitance than sign-off's on
# the partition, because it also counts router patches, via pads and the
# cells' pin metal, and none of its settings matched sign-off net by net. So
# the routed DEF is extracted by the open extractor with the kit's rules, as
# sign-off does, and the views and hand-off wires are the ones it will time.
proc extract_wires {spef} {
  global level flow_dir
  set def [file rootname $spef]_extract.def
  write_def $def
  set block_lef ""
  if {$level eq "jd_top"} {
    set block_lef [file normalize $::env(STAGE_VIEWS)/jd_stage.lef]
  }
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef BLOCK_LEF=$block_lef \
    {*}$::env(EXTRACTOR) -no_splash -no_init -threads $::env(THREADS) -exit \
    $flow_dir/extract.tcl >@ stdout 2>@ stderr
  file delete $def
  read_wires $spef
}

# a nominal extraction, read with each corner's scale
proc read_wires {spef} {
  global corners wire_scale
  foreach name $corners {
    set scaled [file rootname $spef]_$name.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $wire_scale($name) PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $wire_scale($name) PF\$" $scaled] != 1} {
      error "no capacitance unit to scale in $spef"
    }
    if {[llength $corners] > 1} {
      read_spef -corner $name $scaled
    } else {
      read_spef $scaled
    }
  }
}

# Wire values per micron, from the extraction of the routed partition. The
# technology LEF's layer values gave 0.6 times the extracted capacitance, which
# left 0.7 ns of setup unseen until extraction.
proc set_wire_values {} {
  set_wire_rc -signal -resistance 3.17e-3 -capacitance 1.59e-4
  set_wire_rc -clock -resistance 3.30e-3 -capacitance 1.32e-4
}

# Sign-off reads the slow corner with 1.12 times the extraction's nominal
# capacitance and the fast one with 0.88 times, and asks for 0.40 ns of setup
# slack beyond the uncertainty. The repairs keep 15% of every slew and load
# limit in hand, and aim every setup repair at 0.6 ns in the partition and
# 0.5 ns at the top. With the earlier aim of 0 ns before routing and 0.2 ns
# after it, paths that met that aim kept weak gates on large nets (an inv_1
# driving 108 fF took 0.61 ns of the partition's worst path), and the
# partition signed off at 0.16 ns. At the top 0.6 ns left 21 tracks of
# global-route overflow at the read pins of u_resp0 in the band, where the
# repair buffered the SRAM's read nets, and 0.5 ns left 10, as in release
# 1.0, with +0.70 ns on the flow's wires.
set limit_margin 15
set setup_margin [expr {$level eq "jd_top" ? 0.5 : 0.6}]

# Hold into the SRAMs' address and data pins needs a margin of 0.1 ns.
set hold_margin 0.1

# half-perimeter of a net's pins
proc net_span {net} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach terminal [concat [$net getITerms] [$net getBTerms]] {
    set box [$terminal getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

# The partition's abstract gives its inputs' gate areas. Sign-off's antenna
# check found Metal4 ratios of 216 to 315 against 200 at four of u_stage1's
# inputs, where the router's own check found none, so every net into a
# partition input gets a diode beside the pin. Repairs that buffer such a net
# leave the diode on the driver's side, so the ECO stage adds the missing ones
# again after its repair.
# Links that cross a row channel from pin to pin are left without one. Their
# 27 um of Metal4 raise the ratio of a 0.11 um2 gate by about 50, on top of the
# partition's own 49, while a diode at a pin that faces the switched row
# channel lands 50 um or more away, in the nearest rows, and draws the link
# into the junction of the channels.
proc add_input_diodes {prefix} {
  set short_hop 40.0
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "jd_stage"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set protected 0
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          set protected 1
        }
      }
      if {$protected || [net_span $net] <= $short_hop} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_name [regsub -all {\W} [[$iterm getMTerm] getName] _]
      set cell [odb::dbInst_create $block $diode ${prefix}_[$inst getName]_$pin_name]
      incr added
      [$cell findITerm A] connect $net
      $cell setLocation [$pin xMin] [$pin yMin]
      $cell setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
  puts "$added antenna diodes beside the partitions' inputs"
}

# Routing obstructions over every partition on the layers of its abstract, so
# that the top's wires keep to the channels and no top wire runs beside a
# partition net that neither level's extraction would see. A layer stays open
# only at the pins on it or on a layer next to it, as deep as the pins and one
# spacing more and 1 um wider on each side, so that a wire can step over its
# neighbour on its way into a pin.
proc block_partitions {} {
  set block [ord::get_db_block]
  set spacing [dbu 0.21]
  set widen [dbu 1.0]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jd_stage"} {
      continue
    }
    set box [$inst getBBox]
    set levels {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
        dict set levels [$layer getRoutingLevel] $layer
      }
    }

    # openings by level and edge: depth, and spans along the edge
    set depths {}
    set spans {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set pin_level [[$shape getTechLayer] getRoutingLevel]
          foreach {edge touches depth low high} [list \
              west [expr {[$pin xMin] == [$box xMin]}] [$pin getDX] [$pin yMin] [$pin yMax] \
              east [expr {[$pin xMax] == [$box xMax]}] [$pin getDX] [$pin yMin] [$pin yMax] \
              south [expr {[$pin yMin] == [$box yMin]}] [$pin getDY] [$pin xMin] [$pin xMax] \
              north [expr {[$pin yMax] == [$box yMax]}] [$pin getDY] [$pin xMin] [$pin xMax]] {
            if {!$touches} {
              continue
            }
            foreach level [list [expr {$pin_level - 1}] $pin_level [expr {$pin_level + 1}]] {
              set key $level,$edge
              set deepest [expr {[dict exists $depths $key] ? [dict get $depths $key] : 0}]
              dict set depths $key [expr {max($deepest, $depth + $spacing)}]
              dict lappend spans $key [list [expr {$low - $widen}] [expr {$high + $widen}]]
            }
          }
        }
      }
    }

    foreach level [dict keys $levels] {
      set layer [dict get $levels $level]
      set inner [dict create west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]]
      foreach edge {west east south north} {
        if {![dict exists $depths $level,$edge]} {
          continue
        }
        set depth [dict get $depths $level,$edge]
        switch $edge {
          west  { dict set inner west [expr {[$box xMin] + $depth}] }
          east  { dict set inner east [expr {[$box xMax] - $depth}] }
          south { dict set inner south [expr {[$box yMin] + $depth}] }
          north { dict set inner north [expr {[$box yMax] - $depth}] }
        }

        # the edge's band, closed between the openings
        set reach [expr {$edge eq "west" || $edge eq "east" ? [$box yMin] : [$box xMin]}]
        set stop [expr {$edge eq "west" || $edge eq "east" ? [$box yMax] : [$box xMax]}]
        set pieces {}
        foreach span [lsort -integer -index 0 [dict get $spans $level,$edge]] {
          lassign $span low high
          if {$low > $reach} {
            lappend pieces [list $reach $low]
          }
          set reach [expr {max($reach, $high)}]
        }
        if {$reach < $stop} {
          lappend pieces [list $reach $stop]
        }
        foreach piece $pieces {
          lassign $piece low high
          switch $edge {
            west  { set rect [list [$box xMin] $low [expr {[$box xMin] + $depth}] $high] }
            east  { set rect [list [expr {[$box xMax] - $depth}] $low [$box xMax] $high] }
            south { set rect [list $low [$box yMin] $high [expr {[$box yMin] + $depth}]] }
            north { set rect [list $low [expr {[$box yMax] - $depth}] $high [$box yMax]] }
          }
          odb::dbObstruction_create $block $layer {*}$rect
          incr count
        }
      }
      odb::dbObstruction_create $block $layer [dict get $inner west] [dict get $inner south] \
        [dict get $inner east] [dict get $inner north]
      incr count
    }
  }
  puts "$count routing obstructions over the partitions"
}

# Every SRAM output is captured by a flop at the macro's pins. In the top's
# full band, global placement drew some of those flops 230 um along the SRAM's
# edge toward their loads, and the repair buffer that followed left the SRAM
# pin at its load limit (64.2 fF at sign-off against 64 fF). In the partition
# the same drift left pins driving up to 55.7 fF, and with the setup aim raised
# a 512x64 read into its capture flop became the worst path (0.36 ns). At both
# levels each capture flop is set under its pin, in the rows below the SRAM,
# and legalized from there.
proc place_capture_flops {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "jd_stage"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      set flop [[lindex $loads 0] getInst]
      if {![[$flop getMaster] isSequential]} {
        continue
      }
      set pin [$iterm getBBox]
      set height [[$flop getMaster] getHeight]
      set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
      $flop setLocation $x [expr {[$box yMin] - 2 * $height}]
      incr moved
    }
  }
  puts "$moved capture flops set under their SRAM pins"
}

# The repair gives each constant SRAM pin a tie cell of its own, 826 in the
# partition. The data, mask and address pins of the self-test port, which its
# enable shuts off, and the write mask, which is all ones, share one tie per 8
# pins within 50 um of one edge. The ties are marked so that later repairs keep
# them, and the self-test enable and clock keep ties of their own.
proc share_block_ties {pattern {span 50.0}} {
  set block [ord::get_db_block]
  set ties {}
  set edges {}
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lappend ties $tie
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # block pins by tie kind, macro and edge, with their place along the edge
      foreach load [[$iterm getNet] getITerms] {
        set macro [$load getInst]
        if {![$load isInputSignal] || ![[$macro getMaster] isBlock] ||
            ![regexp $pattern [[$load getMTerm] getName]]} {
          continue
        }
        set box [$macro getBBox]
        set pin [$load getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
          west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        set along [expr {$edge eq "south" || $edge eq "north" ? $x : $y}]
        dict lappend edges [list [$master getName] [$macro getName] $edge] [list $along $x $y $load]
      }
    }
  }
  set added 0
  set served 0
  dict for {key pins} $edges {
    lassign $key master_name macro_name edge
    set master [[ord::get_db] findMaster $master_name]
    set box [[$block findInst $macro_name] getBBox]
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $group] == 8 || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > [dbu $span])} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    lappend groups $group
    foreach group $groups {
      set name [regsub -all {\W} "tie_${macro_name}_${edge}_[lindex $group 0 0]" _]
      set cell [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_value]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set xs [lmap pin $group {lindex $pin 1}]
      set ys [lmap pin $group {lindex $pin 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set height [$master getHeight]
      switch $edge {
        south { set y [expr {[$box yMin] - 2 * $height}] }
        north { set y [expr {[$box yMax] + $height}] }
        west  { set x [expr {[$box xMin] - [$master getWidth] - $height}] }
        east  { set x [expr {[$box xMax] + $height}] }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach pin $group {
        set load [lindex $pin 3]
        $load disconnect
        $load connect $net
      }
      $cell setDoNotTouch 1
      $net setDoNotTouch 1
      incr added
      incr served [llength $group]
    }
  }
  # ties left without loads go
  set removed 0
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
  global_connect
  puts "$added tie cells serve $served block pins, in place of $removed"
}

proc write_checkpoint {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# design units from microns
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
