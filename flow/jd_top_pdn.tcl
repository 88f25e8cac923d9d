source [file dirname [info script]]/common.tcl

open_design $results/1_floorplan.odb
set block [ord::get_db_block]

# flops become scan flops before the grid is built
if {[info exists ::env(SCAN_REPLACE)] && $::env(SCAN_REPLACE) ne ""} {
  source $::env(SCAN_REPLACE)
}

# OpenROAD keeps each domain's supplies from the UPF but has no query for
# them, so they are read back from its own UPF output.
write_upf $reports/2_pdn.upf
set upf [open $reports/2_pdn.upf]
while {[gets $upf line] >= 0} {
  if {[regexp {^set_domain_supply_net (\S+) -primary_power_net (\S+) -primary_ground_net (\S+)} $line -> domain power ground]} {
    set domain_power($domain) $power
    set domain_ground($domain) $ground
  }
}
close $upf

# The domain without elements is the top's own, and its supplies feed the
# cells, the SRAMs and every partition that no other domain names.
set switched {}
foreach domain [$block getPowerDomains] {
  set elements [$domain getElements]
  if {[llength $elements] == 0} {
    set top_domain [$domain getName]
  } else {
    set switched_domain [$domain getName]
    set switched $elements
  }
}
set power $domain_power($top_domain)
set ground $domain_ground($top_domain)
set switched_net $domain_power($switched_domain)
set always_on {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "jd_stage" && [lsearch -exact $switched $name] < 0} {
    lappend always_on $name
  }
}

# supplies of the cells, SRAMs and partitions
add_global_connection -net $power -inst_pattern {^(?!u_stage).*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground -inst_pattern {^(?!u_stage).*} -pin_pattern {^VSS$} -ground
add_global_connection -net $power -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net $power -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
foreach name $always_on {
  add_global_connection -net $power -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
  add_global_connection -net $ground -inst_pattern "^$name\$" -pin_pattern {^VSS$} -ground
}
foreach name $switched {
  add_global_connection -net $switched_net -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
  add_global_connection -net $domain_ground($switched_domain) -inst_pattern "^$name\$" -pin_pattern {^VSS$} -ground
}
global_connect

# the switched domain's area, set in the floorplan, becomes its grid's region
lassign [[$block findPowerDomain $switched_domain] getArea] has_area area
set region [odb::dbRegion_create $block $switched_domain]
odb::dbBox_create $region [$area xMin] [$area yMin] [$area xMax] [$area yMax]
set_voltage_domain -name CORE -power $power -ground $ground
set_voltage_domain -name SWITCHED -region $switched_domain -power $switched_net \
  -ground $domain_ground($switched_domain)

# The rows of the channels and the north margin reach the band's grid only
# through TopMetal1, so one VDD and VSS pair of straps is set in the middle of
# the central channel and the others follow at the pitch.
set core [$block getCoreArea]
set channel_west [[[$block findInst u_stage1] getBBox] xMax]
set channel_east [[[$block findInst u_stage4] getBBox] xMin]
set pair_width [expr {2 * 2.2 + 4.36}]
set pair_offset [expr {fmod([microns [expr {($channel_west + $channel_east) / 2 - [$core xMin]}]] - $pair_width / 2, 65.6)}]

# band, channels and the left column: cell rails, TopMetal1 upright, TopMetal2 across
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 65.6 -offset $pair_offset -spacing 4.36
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 64.0 -offset 16.0 -spacing 24.0
# The rows of the row channel between stages 1 and 2 hold the link's
# buffers, and no VDD strap of the pitch crosses that channel. One more runs
# along its middle to the central channel's pair.
set channel_middle [expr {([microns [[[$block findInst u_stage1] getBBox] yMax]] + \
  [microns [[[$block findInst u_stage2] getBBox] yMin]]) / 2}]
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 1000.0 -number_of_straps 1 -nets $power \
  -offset [expr {$channel_middle - [microns [$core yMin]] - 2.0}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# right column on the switched rail
define_pdn_grid -name switched -voltage_domains SWITCHED
add_pdn_stripe -grid switched -layer TopMetal2 -width 8.0 -pitch 64.0 -offset 16.0 -spacing 24.0
add_pdn_connect -grid switched -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4, so Metal5 straps cross them. Over
# the band's SRAMs Metal5 is also the only free horizontal layer below
# TopMetal2, so the straps stand twice as far apart as in the partition.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 67.2 -offset 16.8 -spacing 31.6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: the straps above join their TopMetal1 supply pins
define_pdn_grid -name stage_on -macro -instances $always_on -voltage_domains CORE
add_pdn_connect -grid stage_on -layers {TopMetal1 TopMetal2}
define_pdn_grid -name stage_switched -macro -instances $switched -voltage_domains SWITCHED
add_pdn_connect -grid stage_switched -layers {TopMetal1 TopMetal2}

pdngen

# VDD_SW over u_stage3 and VDD_SW over u_stage4 meet nowhere on the die,
# since TopMetal2 runs across and both partitions' own TopMetal1 straps end at
# their edges. A TopMetal1 trunk in the east margin, which every switched
# TopMetal2 strap reaches, makes the rail one piece.
proc join_rail {net_name x0 x1} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  set metal1 [$tech findLayer TopMetal1]
  set metal2 [$tech findLayer TopMetal2]
  set straps {}
  set via NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "TopMetal1"} {
          set via $block_via
        }
      } elseif {[$box getTechLayer] eq $metal2} {
        lappend straps $box
      }
    }
  }
  if {$via eq "NULL" || [llength $straps] == 0} {
    error "no TopMetal2 straps or TopMetal1 vias on $net_name to join"
  }
  set y0 inf
  set y1 -inf
  foreach strap $straps {
    set y0 [expr {min($y0, [$strap yMin])}]
    set y1 [expr {max($y1, [$strap yMax])}]
  }
  set trunk [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $trunk $metal1 [dbu $x0] $y0 [dbu $x1] $y1 STRIPE
  set via_width [expr {[[$via getBBox] getDX]}]
  foreach strap $straps {
    odb::dbSBox_create $trunk $metal2 [$strap xMax] [$strap yMin] [dbu $x1] [$strap yMax] STRIPE
    set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    foreach x [list [expr {[dbu $x0] + $via_width / 2}] [expr {[dbu $x1] - $via_width / 2}]] {
      odb::dbSBox_create $trunk $via $x $y STRIPE
    }
  }
  return [llength $straps]
}
set core [$block getCoreArea]
set trunk_west [expr {[microns [$core xMax]] + 2.0}]
puts "[join_rail $switched_net $trunk_west [expr {$trunk_west + 4.6}]] switched straps joined by the east trunk"

# Feed taps on TopMetal2 are the grid's only sources at sign-off. Each sits on
# the strap of its net nearest to the point asked for.
proc add_tap {net_name x y} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set best ""
  set best_distance inf
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[dbu $x] < [$box xMin] || [dbu $x] > [$box xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}]
      if {$distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set half [dbu 10]
  set x0 [expr {max([$best xMin], [dbu $x] - $half)}]
  set x1 [expr {min([$best xMax], [dbu $x] + $half)}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 [$best yMin] $x1 [$best yMax]
  $pin setPlacementStatus FIRM
}

# two taps of its own rail and one of ground over every partition, two of
# each over the band
set die [$block getDieArea]
set band_top [microns [$die yMax]]
foreach name [concat $always_on $switched] {
  set band_top [expr {min($band_top, [microns [[[$block findInst $name] getBBox] yMin]])}]
}
set band_middle [expr {$band_top / 2}]
foreach fraction {0.25 0.75} {
  add_tap $power [expr {$fraction * [microns [$die xMax]]}] $band_middle
  add_tap $ground [expr {(1 - $fraction) * [microns [$die xMax]]}] $band_middle
}
foreach name [concat $always_on $switched] {
  set box [[$block findInst $name] getBBox]
  set net [[[$block findInst $name] findITerm VDD] getNet]
  set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  foreach fraction {0.25 0.75} {
    add_tap [$net getName] [expr {[microns [$box xMin]] + $fraction * [microns [$box getDX]]}] $middle
  }
  add_tap $ground [expr {[microns [$box xMin]] + 0.5 * [microns [$box getDX]]}] [expr {$middle + 40}]
}

# every supply in one piece, from its taps
foreach net_name [list $power $switched_net $ground] {
  check_power_grid -net $net_name
}

write_checkpoint 2_pdn
