source [file join [file dirname [info script]] .. flow common.tcl]

# an input of the run, the flow's own unless the environment names another
proc input_file {variable default} {
  set path $default
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {![file isfile $path]} {
    error "missing input: $path"
  }
  return $path
}

proc spef_design {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN "([^"]*)"} $head -> design]} {
    error "$path has no *DESIGN line"
  }
  return $design
}

# inputs
set stage_netlist [input_file STAGE_NETLIST build/jd_stage/final/jd_stage.v]
set top_netlist [input_file TOP_NETLIST build/jd_top/final/jd_top.v]
set stage_spef [input_file STAGE_SPEF build/jd_stage/final/jd_stage.spef]
set top_spef [input_file TOP_SPEF build/jd_top/final/jd_top.spef]
foreach {path design} [list $stage_spef jd_stage $top_spef jd_top] {
  set found [spef_design $path]
  if {$found ne $design} {
    error "wrong SPEF: $path describes $found, not $design"
  }
}

set modes {func4 func2 shift}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
foreach mode $modes {
  dict set mode_sdc $mode [input_file SDC_$mode constraints/jd_top_$mode.sdc]
}

# libraries of one corner, and the partition as its netlist rather than its Liberty view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# -hier keeps u_stage1 to u_stage4 as instances, which read_spef -path needs
read_verilog $stage_netlist
read_verilog $top_netlist
link_design -hier jd_top

# extracted wires
read_spef $top_spef
foreach stage {u_stage1 u_stage2 u_stage3 u_stage4} {
  read_spef -path $stage $stage_spef
}

# every driver with a load must have its wires
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare {}
foreach {line name} [regexp -all -inline -line {^ +(\S+)$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "wrong SPEF: [llength $bare] drivers with loads have no extracted wires, such as [lrange $bare 0 4]"
}

# modes, as sign-off reads them, each with its own constraints on the same wires
set ::clock_tree_built 1
set summary $reports/flat_$corner.rpt
set failed 0
file delete $summary
foreach mode $modes {
  set_mode $mode
  read_sdc [dict get $mode_sdc $mode]

  # resets into the stages
  # The stages' other exceptions need no copy here: stage_id is tied by tie cells, the test controls are held at
  # the top's ports and the crossings name clocks.
  # The top bounds a reset to a stage's pin at 8.0 ns and the stage bounds its side from the pin at 8.0 ns, since
  # the reset is asserted asynchronously and released through a synchronizer. A flat path can't end at a
  # hierarchical pin, so a path through one is given the sum.
  set_max_delay -ignore_clock_latency 16.0 -from [get_ports {rst_n ring_rst_n}] \
    -through [get_pins {u_stage*/rst_n u_stage*/ring_rst_n}]

  set report $reports/flat_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

  # sign-off wants check_setup clean, so no unconstrained endpoint is accepted
  with_output_to_variable constraint_gaps {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $constraint_gaps -> unconstrained
  set channel [open $report a]
  puts $channel "unconstrained endpoints: $unconstrained"
  puts $channel $constraint_gaps
  close $channel

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]

  # worst slack by the level that holds the endpoint
  set level_slack [dict create]
  foreach holder {jd_stage jd_top} {
    dict set level_slack max $holder inf
    dict set level_slack min $holder inf
  }
  foreach pin [sta::endpoints] {
    set holder [expr {[string match u_stage*/* [get_full_name $pin]] ? "jd_stage" : "jd_top"}]
    foreach {delay property} {max slack_max min slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < [dict get $level_slack $delay $holder]} {
        dict set level_slack $delay $holder $slack
      }
    }
  }
  foreach holder {jd_stage jd_top} {
    set line [format "flat level %s %s %s: setup WNS %.3f, hold WNS %.3f" $holder $mode $corner \
      [dict get $level_slack max $holder] [dict get $level_slack min $holder]]
    puts $line
    set channel [open $summary a]
    puts $channel $line
    close $channel
  }

  set faults {}
  if {$setup_wns < 0} {
    lappend faults "negative setup slack"
  }
  if {$hold_wns < 0} {
    lappend faults "negative hold slack"
  }
  if {$unconstrained > 0} {
    lappend faults "unconstrained endpoints"
  }
  set verdict PASS
  if {[llength $faults]} {
    set verdict "FAIL ([join $faults {, }])"
    set failed 1
  }
  set line [format "flat jd_top %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, unconstrained %d: %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained $verdict]
  puts $line
  set channel [open $summary a]
  puts $channel $line
  close $channel
}

if {$failed} {
  exit 1
}
