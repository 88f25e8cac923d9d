# usage: LEVEL=jd_top RESULTS=build/jd_top CHECKPOINT=... <layout tool> scripts/power_taps.tcl
# Prints the [power] sources of signoff/jd_top.toml from the feed taps that the
# grid step places: the centre of each supply pin on TopMetal2. Fails unless
# VDD and VSS have six taps each and VDD_SW four, every one of them on
# TopMetal2, and unless each VDD_SW tap lies over u_stage3 or u_stage4.

source [file dirname [info script]]/../flow/common.tcl

read_db $::env(CHECKPOINT)
set block [ord::get_db_block]

array set wanted {VDD 6 VSS 6 VDD_SW 4}
set failed 0
set switched_boxes {}
foreach name {u_stage3 u_stage4} {
  lappend switched_boxes [[$block findInst $name] getBBox]
}

foreach net_name {VDD VSS VDD_SW} {
  set points {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$layer ne "TopMetal2"} {
          puts "FAIL: $net_name tap at [microns $x] [microns $y] on $layer"
          incr failed
        }
        if {$net_name eq "VDD_SW"} {
          set inside 0
          foreach stage $switched_boxes {
            if {$x >= [$stage xMin] && $x <= [$stage xMax] && $y >= [$stage yMin] && $y <= [$stage yMax]} {
              set inside 1
            }
          }
          if {!$inside} {
            puts "FAIL: VDD_SW tap at [microns $x] [microns $y] outside the switched partitions"
            incr failed
          }
        }
        lappend points [format {  ["%s", %.2f, %.2f],} $layer [microns $x] [microns $y]]
      }
    }
  }
  if {[llength $points] != $wanted($net_name)} {
    puts "FAIL: $net_name has [llength $points] taps, $wanted($net_name) wanted"
    incr failed
  } else {
    puts "pass: $net_name has [llength $points] taps"
  }
  puts "sources.$net_name = \["
  puts [join $points "\n"]
  puts "\]"
}

if {$failed} {
  puts "TAPS FAIL"
  exit 1
}
puts "TAPS PASS"
