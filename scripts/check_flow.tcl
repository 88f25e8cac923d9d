# usage: LEVEL=... RESULTS=... CHECKPOINT=... MODE_SDC=... STAGE_VIEWS=... THREADS=... <layout tool> scripts/check_flow.tcl
# Prints one line "FLOW <key> <figure> <pass|fail>" for each check of the CI
# flow gate; a check that can't run prints fail.

source [file dirname [info script]]/../flow/common.tcl

set checkpoint $::env(CHECKPOINT)
set stage [file rootname [file tail $checkpoint]]

proc verdict {key figure ok} {
  puts [format "FLOW %s %s %s" $key $figure [expr {$ok ? "pass" : "fail"}]]
}

read_libraries
read_db $checkpoint

# constraints as sign-off reads them, counting names that match nothing
set ::clock_tree_built [expr {![string match "*_place" $stage] && ![string match "*_floorplan" $stage] && ![string match "*_pdn" $stage]}]
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(MODE_SDC)} sdc_message]
set sdc_text [sta::redirect_string_end]
set unmatched 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    incr unmatched
    puts "unmatched: $line"
  }
}
verdict sdc_unmatched $unmatched [expr {!$sdc_error && $unmatched == 0}]
if {$sdc_error} {
  puts "constraints: $sdc_message"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
set counting 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set counting 1
    continue
  }
  if {$counting && [string trim $line] ne ""} {
    incr unconstrained
  }
}
verdict unconstrained_endpoints $unconstrained [expr {$unconstrained == 0}]

# macros placed legally
set illegal 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![$inst isFixed]} {
    incr illegal
    puts "macro not fixed: [$inst getName]"
  }
}
if {[catch {check_placement} message]} {
  incr illegal
  puts "placement: $message"
}
verdict illegal_macros $illegal [expr {$illegal == 0}]

# every supply net in one piece and reachable
set bad_supplies 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      incr bad_supplies
      puts "supply [$net getName]: $message"
    }
  }
}
verdict unconnected_supplies $bad_supplies [expr {$bad_supplies == 0}]

# after routing: unrouted nets and the router's violations
set routed [expr {[string match "*_route" $stage] || [string match "*_eco" $stage] || [string match "*_final" $stage]}]
if {$routed} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  verdict unrouted_nets $unrouted [expr {$unrouted == 0}]

  set drc_report $reports/${stage}_drc.rpt
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    verdict router_violations $violations [expr {$violations == 0}]
  } else {
    puts "no router report at $drc_report"
    verdict router_violations missing 0
  }
}

# slack of this mode at both corners, from extracted wires once routed and
# from placement estimates before
if {$routed} {
  extract_wires $reports/check_flow.spef
} else {
  set_wire_values
  estimate_parasitics -placement
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
verdict setup_slack_ns [format %.3f $setup] [expr {$setup >= 0.0}]

# hold is repaired with the clock tree, so it is judged from then on
if {$::clock_tree_built} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict hold_slack_ns [format %.3f $hold] [expr {$hold >= 0.0}]
}
