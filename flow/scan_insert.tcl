# Sourced by the power grid step before the grid is built, so that the grid's
# global connections reach the new flops.

proc insert_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # plain flops and their scan twins
  set swaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: $twin_name, the twin of [$master getName], is not in the library"
    }
    lappend swaps $inst $twin
  }

  # A master cannot be swapped for one with more pins, so each flop is made
  # anew under its own name and takes over the old connections.
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set untouchable [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    $flop setDoNotTouch $untouchable
  }

  # every flop must now be a scan flop
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCE] ne "NULL"} {
      continue
    }
    if {[$master isSequential]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
  }
  puts "scan: [expr {[llength $swaps] / 2}] flops swapped for their scan twins"
}

insert_scan_flops
