source [file join [file dirname [info script]] .. flow common.tcl]

set stages {u_stage1 u_stage2 u_stage3 u_stage4}
set clock_pins {clk ring_clk}
set resets {rst_n ring_rst_n}

proc refuse {message} {
  puts "TIMING MODEL CHECK FAIL: $message"
  exit 1
}

proc input_file {variable default} {
  set path $default
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {![file isfile $path] || ![file readable $path]} {
    refuse "cannot read input $variable: $path"
  }
  return $path
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# the head of a SPEF: its design and its capacitance unit in pF
proc spef_head {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN "([^"]*)"} $head -> design]} {
    refuse "$path has no *DESIGN line"
  }
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)} $head -> scale unit]} {
    refuse "$path has no *C_UNIT line"
  }
  if {$unit eq "FF"} {
    set scale [expr {$scale * 1e-3}]
  }
  return [list $design $scale]
}

# nominal voltage and temperature of a Liberty file
proc liberty_pvt {path} {
  set channel [open $path]
  set head [read $channel 200000]
  close $channel
  set found {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $head -> value]} {
      refuse "$path gives no $key"
    }
    lappend found $value
  }
  return $found
}

# inputs

set corner_name $cell_corner($corner)
set view [input_file STAGE_VIEW build/jd_stage/views/jd_stage_$corner.lib]
set stage_netlist [input_file STAGE_NETLIST build/jd_stage/final/jd_stage.v]
set top_netlist [input_file TOP_NETLIST build/jd_top/final/jd_top.v]
# the sign-off corner extraction, and nothing else
set stage_spef [input_file STAGE_SPEF build/signoff/jd_stage/parasitics/$corner_name.spef]
set top_spef [input_file TOP_SPEF build/signoff/jd_top/parasitics/$corner_name.spef]
set spef_scale {}
foreach {path design} [list $stage_spef jd_stage $top_spef jd_top] {
  lassign [spef_head $path] found scale
  if {$found ne $design} {
    refuse "wrong SPEF: $path describes $found, not $design"
  }
  dict set spef_scale $design $scale
}
set modes {func4 func2}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
foreach mode $modes {
  dict set mode_sdc $mode [input_file SDC_$mode constraints/jd_top_$mode.sdc]
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
if {![file readable $cell_lib]} {
  refuse "cannot read the kit's cell library $cell_lib"
}

# the view

set view_text [read_text $view]
if {![regexp {(?n)^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $view_text -> library]} {
  refuse "wrong view: $view has no library group"
}
if {![regexp {(?n)^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $view_text -> cell]} {
  refuse "wrong view: $view has no cell"
}
if {$cell ne "jd_stage"} {
  refuse "wrong view: $view is of cell '$cell', not jd_stage"
}
if {$library ne "jd_stage_$corner"} {
  refuse "wrong view: $view is library '$library', not jd_stage_$corner"
}
lassign [liberty_pvt $view] view_voltage view_temperature
lassign [liberty_pvt $cell_lib] cell_voltage cell_temperature
if {abs($view_voltage - $cell_voltage) > 1e-6 || abs($view_temperature - $cell_temperature) > 1e-6} {
  refuse "wrong view: $view is characterized at ${view_voltage} V ${view_temperature} C, the $corner corner is ${cell_voltage} V ${cell_temperature} C"
}
set view_groups [regexp -all {timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;} $view_text]
if {!$view_groups} {
  refuse "wrong view: $view has no setup, hold or clock-to-output arcs"
}
unset view_text
puts "view $view: library $library, $view_groups setup, hold and clock-to-output groups, ${view_voltage} V ${view_temperature} C"

# netlists of the mixed sessions
# The stages pass data to each other over nets without a top cell, and a
# hierarchical pin has no timing node. So the top is timed once with every
# partition as its view and then twice more, with u_stage1 and u_stage3 or
# u_stage2 and u_stage4 as netlists, so that the far side of such a net is
# always a view's pin. The partition's module is renamed, because a module of
# the same name as the view's cell would take every instance.
set netlist_dir $results/netlists_$corner
file mkdir $netlist_dir
set text [read_text $stage_netlist]
if {[regsub -all -line {^module jd_stage \(} $text {module jd_stage_netlist (} text] != 1} {
  refuse "$stage_netlist does not hold exactly one module jd_stage"
}
write_text $netlist_dir/jd_stage_netlist.v $text
set top_text [read_text $top_netlist]
set sessions [dict create view {} odd {u_stage1 u_stage3} even {u_stage2 u_stage4}]
foreach session {odd even} {
  set text $top_text
  foreach stage [dict get $sessions $session] {
    if {[regsub -line "^(\\s*)jd_stage $stage \\(" $text "\\1jd_stage_netlist $stage (" text] != 1} {
      refuse "$top_netlist has no instance $stage of jd_stage"
    }
  }
  write_text $netlist_dir/jd_top_$session.v $text
}
unset text top_text

# libraries, with the view beside the cells
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_liberty $view

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc name {object} {
  return [get_full_name $object]
}

# a pin of the partition's instance or of a cell inside it
proc within {pin stage} {
  return [string match $stage/* [name $pin]]
}

# The loads of an output on the top side: the top's cells and ports and the
# pins of partitions timed as views. Only paths that end at a constrained
# endpoint count, so a path whose required time is the timer's 1e30 s is
# passed over.
proc measure_output {stage pin figures_name} {
  upvar $figures_name figures
  global flat_stages
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach load [sta::net_pins $net] {
    if {![$load is_load]} {
      continue
    }
    set inside 0
    foreach other $flat_stages {
      if {[within $load $other]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend loads $load
    }
  }
  set port [string range [name $pin] [string length $stage/] end]
  foreach load $loads {
    set vertex [lindex [$load vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {(\^|v)(min|max)\s+(\S+)\s+(\^|v)} [$path tag] -> -> -> clock edge]} {
            continue
          }
          if {abs([$path required]) > 1.0} {
            continue
          }
          if {$edge eq "v"} {
            append clock " fall"
          }
          set arrival [ns [$path arrival]]
          set key [list $stage $port $clock $side $rf]
          if {![dict exists $figures $key] ||
              ($side eq "max" && $arrival > [dict get $figures $key value]) ||
              ($side eq "min" && $arrival < [dict get $figures $key value])} {
            dict set figures $key [dict create value $arrival reference [name $load]]
          }
        }
        $paths finish
      }
    }
  }
  return $loads
}

# The required time at the driver on the top side of an input, for the paths
# through the input to checks inside the partition. Setup keeps the earliest,
# hold the latest. Slack would carry the top's port delays, which follow the
# registers' mean clock arrival and so differ between the sessions.
proc measure_input {stage pin figures_name} {
  upvar $figures_name figures
  set port [string range [name $pin] [string length $stage/] end]
  set by [expr {[$pin is_hierarchical] ? "through" : "to"}]
  foreach rf {rise fall} {
    set ends [find_timing_paths -path_delay min_max -${rf}_$by $pin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set role [$end check_role]
      if {[string match *setup* $role] || $role eq "recovery"} {
        set check setup
      } elseif {[string match *hold* $role] || $role eq "removal"} {
        set check hold
      } else {
        continue
      }
      if {![within [$end pin] $stage]} {
        continue
      }
      set points [$end points]
      set entry -1
      for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
        if {[within [[lindex $points $i] pin] $stage] &&
            ![within [[lindex $points [expr {$i - 1}]] pin] $stage]} {
          set entry $i
          break
        }
      }
      if {$entry < 0} {
        continue
      }
      set driver [lindex $points [expr {$entry - 1}]]
      set slack [ns [$end slack]]
      set arrival [ns [$driver arrival]]
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [name $clock]}]
      if {$check eq "setup"} {
        set required [expr {$arrival + $slack}]
      } else {
        set required [expr {$arrival - $slack}]
      }
      set key [list $stage $port $clock $check $rf]
      if {![dict exists $figures $key] ||
          ($check eq "setup" && $required < [dict get $figures $key value]) ||
          ($check eq "hold" && $required > [dict get $figures $key value])} {
        dict set figures $key [dict create value $required reference [name [$driver pin]]]
      }
    }
  }
}

# constant logic value on a partition pin's net, or X
proc held_value {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return X
  }
  foreach other [sta::net_pins $net] {
    set value [sta::pin_sim_logic_value $other]
    if {$value in {0 1}} {
      return $value
    }
  }
  return X
}

# sessions

# figures: {session {mode {key {value reference}}}}, key {instance pin clock kind transition}
set figures {}
set empty {}
set untimed {}
set load_names {}
set ::clock_tree_built 1
set started [clock milliseconds]
foreach session {view odd even} {
  set flat_stages [dict get $sessions $session]
  if {$session eq "view"} {
    read_verilog $top_netlist
    link_design jd_top
    set measured $stages
  } else {
    read_verilog $netlist_dir/jd_stage_netlist.v
    read_verilog $netlist_dir/jd_top_$session.v
    link_design -hier jd_top
    set measured $flat_stages
  }
  foreach stage $stages {
    set wanted [expr {$stage in $flat_stages ? "jd_stage_netlist" : "jd_stage"}]
    if {[get_property [get_cells $stage] ref_name] ne $wanted} {
      refuse "the $session session links $stage as [get_property [get_cells $stage] ref_name], not $wanted"
    }
  }
  read_spef $top_spef
  foreach stage $flat_stages {
    read_spef -path $stage $stage_spef
  }

  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set bare {}
  foreach {line pin_name} [regexp -all -inline -line {^ +(\S+)$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $pin_name
    }
  }
  if {[llength $bare]} {
    refuse "wrong SPEF: in the $session session [llength $bare] drivers with loads have no extracted wires, such as [lrange $bare 0 4]"
  }

  foreach mode $modes {
    # a mode name of its own in each session, so that each takes the scene
    set_mode ${mode}_$session
    read_sdc [dict get $mode_sdc $mode]
    # The stage resets are bounded by path delays to the partition pins, which
    # no flat path can end at. Both sides are timed as the plain recovery
    # checks that the view's setup arcs stand for.
    unset_path_exceptions -setup -from [get_ports $resets]
    unset_path_exceptions -setup -to [get_pins [lmap stage $stages {list $stage/rst_n $stage/ring_rst_n}]]

    set found {}
    foreach stage $measured {
      foreach pin [get_pins $stage/*] {
        set port [string range [name $pin] [string length $stage/] end]
        set direction [get_property $pin direction]
        if {$port in $clock_pins || $direction ni {input output}} {
          continue
        }
        if {$direction eq "output"} {
          set loads [measure_output $stage $pin found]
          if {$session eq "view"} {
            dict set load_names $mode $stage $port [lsort [lmap load $loads {name $load}]]
          }
        } else {
          measure_input $stage $pin found
        }
        if {$session eq "view"} {
          dict set untimed $mode $stage $port [list $direction [held_value $pin]]
        }
      }
    }
    dict set figures $session $mode $found
    foreach stage $measured {
      if {![llength [dict keys $found [list $stage *]]]} {
        lappend empty "$session session $mode $stage"
      }
    }
    puts [format "%s session, %s: %d figures, %.1f s" $session $mode [dict size $found] \
      [expr {([clock milliseconds] - $started) / 1000.0}]]
  }
}
file delete -force $netlist_dir

# comparison

# Pessimism is view minus flat for clock-to-output max and the required time
# of hold, flat minus view for clock-to-output min and the required time of
# setup, so a positive figure is safe, and an arc fails below -tolerance.
set tolerance 0.010
set rows {}
set only_view {}
set only_flat {}
set unexplained 0
set beyond 0

proc arc_type {check} {
  return [dict get {setup "input setup" hold "input hold" max "clock-to-output max" min "clock-to-output min"} $check]
}

foreach mode $modes {
  set view_figures [dict get $figures view $mode]
  set flat_figures [dict merge [dict get $figures odd $mode] [dict get $figures even $mode]]

  dict for {key entry} $view_figures {
    lassign $key stage port clock check rf
    if {[dict exists $flat_figures $key]} {
      continue
    }
    lassign [dict get $untimed $mode $stage $port] direction held
    set reason "UNEXPLAINED: the view times it, flat timing finds no path"
    if {[string match scan_in* $port] && $check in {setup hold} &&
        [lindex [dict get $untimed $mode $stage scan_en] 1] eq "0"} {
      set reason "shift path only: scan_en is held at 0 in $mode, so the flat design has no path"
    }
    dict set only_view [list $mode $stage $port $clock $check] $reason
  }
  dict for {key entry} $flat_figures {
    lassign $key stage port clock check rf
    if {[dict exists $view_figures $key]} {
      continue
    }
    set reason "UNEXPLAINED: flat timing finds a path, the view times none"
    if {$port in $resets && $check eq "hold"} {
      set reason "removal through the reset pin: jd_top.sdc false-paths hold to the stage resets, which a flat\
 path can't end at, and the view has no hold arc there by design"
    }
    dict set only_flat [list $mode $stage $port $clock $check] $reason
  }

  dict for {key entry} $view_figures {
    if {![dict exists $flat_figures $key]} {
      continue
    }
    lassign $key stage port clock check rf
    set flat_entry [dict get $flat_figures $key]
    set view_value [dict get $entry value]
    set flat_value [dict get $flat_entry value]
    if {[dict get $entry reference] ne [dict get $flat_entry reference]} {
      dict set only_view [list $mode $stage $port $clock $check] "UNEXPLAINED: the sessions measure at different\
 pins, [dict get $entry reference] and [dict get $flat_entry reference]"
      continue
    }
    if {$check in {min setup}} {
      set pessimism [expr {$flat_value - $view_value}]
    } else {
      set pessimism [expr {$view_value - $flat_value}]
    }
    set bound [expr {$pessimism < -$tolerance ? "FAIL" : "ok"}]
    if {$bound eq "FAIL"} {
      incr beyond
    }
    lappend rows [dict create mode $mode instance $stage pin $port clock $clock check $check rf $rf \
      view $view_value flat $flat_value pessimism $pessimism bound $bound reference [dict get $entry reference]]
  }
}
foreach entry [concat [dict values $only_view] [dict values $only_flat]] {
  if {[string match UNEXPLAINED* $entry]} {
    incr unexplained
  }
}

# pins without a figure in either session
set not_timed {}
foreach mode $modes {
  set timed {}
  foreach session {view odd even} {
    foreach key [dict keys [dict get $figures $session $mode]] {
      dict set timed [lrange $key 0 1] 1
    }
  }
  dict for {stage ports} [dict get $untimed $mode] {
    dict for {port info} $ports {
      if {[dict exists $timed [list $stage $port]]} {
        continue
      }
      lassign $info direction held
      if {$held ne "X"} {
        set reason "held at $held (tie cell or case analysis)"
      } elseif {$direction eq "output" && ![llength [dict get $load_names $mode $stage $port]]} {
        set reason "left open"
      } else {
        set reason "no constrained path at the top"
      }
      dict lappend not_timed [list $mode $stage $reason] $port
    }
  }
}

# bus bits as ranges, such as tap_data[0:15]
proc compact {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend names $port
    }
  }
  dict for {base list} $bits {
    set list [lsort -integer -unique $list]
    set low [lindex $list 0]
    set high [lindex $list end]
    if {$high - $low + 1 == [llength $list] && [llength $list] > 1} {
      lappend names "$base\[$low:$high\]"
    } else {
      foreach bit $list {
        lappend names "$base\[$bit\]"
      }
    }
  }
  return [lsort -dictionary $names]
}

# results

set table_path $results/timing_model_$corner.tsv
set report_path $results/timing_model_$corner.rpt
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]

set channel [open $table_path w]
puts $channel "# timing model check, corner $corner ($corner_name)"
puts $channel "# view: $view"
puts $channel "# flat: $stage_netlist + $top_netlist, SPEF $stage_spef (C_UNIT [dict get $spef_scale jd_stage] pF) and $top_spef (C_UNIT [dict get $spef_scale jd_top] pF)"
puts $channel "# ns; outputs: arrival at the top's load, inputs: required time at the top's driver; pessimism positive is safe; bound FAIL below -$tolerance"
puts $channel [join {corner mode instance pin clock arc transition view flat pessimism bound reference} \t]
foreach row $rows {
  puts $channel [join [list $corner [dict get $row mode] [dict get $row instance] [dict get $row pin] \
    [dict get $row clock] [dict get $row check] [dict get $row rf] [format %.4f [dict get $row view]] \
    [format %.4f [dict get $row flat]] [format %.4f [dict get $row pessimism]] [dict get $row bound] \
    [dict get $row reference]] \t]
}
close $channel

set report {}
lappend report "timing model check, corner $corner ($corner_name)"
lappend report "view $view: library $library, ${view_voltage} V ${view_temperature} C"
lappend report "flat: sign-off corner extraction $stage_spef (C_UNIT [dict get $spef_scale jd_stage] pF),\
 $top_spef (C_UNIT [dict get $spef_scale jd_top] pF)"
lappend report "modes: $modes, with their own derates; [llength $rows] arcs compared in [format %.0f $elapsed] s"
lappend report "clock-to-output: arrival at the top's loads; input setup and hold: required time at the top's driver"
lappend report "pessimism in ns, positive is safe, tolerance $tolerance ns"
lappend report ""
set missing {}
foreach check {setup hold max min} {
  set chosen {}
  set values {}
  set failed 0
  foreach row $rows {
    if {[dict get $row check] eq $check} {
      lappend chosen [list $row [dict get $row pessimism]]
      lappend values [dict get $row pessimism]
      incr failed [expr {[dict get $row bound] eq "FAIL"}]
    }
  }
  if {![llength $chosen]} {
    lappend report "[arc_type $check]: no arcs compared"
    lappend report ""
    lappend missing [arc_type $check]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend report [format "%s: %d arcs, pessimism min %+.4f mean %+.4f max %+.4f, %d beyond the bound" \
    [arc_type $check] [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $failed]
  lappend report [format "  %-6s %-9s %-22s %-8s %9s %9s %10s  %s" \
    mode instance pin clock view flat pessimism at]
  foreach entry [lrange [lsort -real -increasing -index 1 $chosen] 0 9] {
    set row [lindex $entry 0]
    lappend report [format "  %-6s %-9s %-22s %-8s %9.4f %9.4f %+10.4f  %s" \
      [dict get $row mode] [dict get $row instance] "[dict get $row pin] [dict get $row rf]" [dict get $row clock] \
      [dict get $row view] [dict get $row flat] [dict get $row pessimism] [dict get $row reference]]
  }
  lappend report ""
}
lappend report "arcs beyond the bound ($beyond):"
foreach row $rows {
  if {[dict get $row bound] eq "FAIL"} {
    lappend report [format "  %s %s %s %s %s %s: view %.4f, flat %.4f, excess %.4f ns" [dict get $row mode] \
      [dict get $row instance] [dict get $row pin] [dict get $row clock] [arc_type [dict get $row check]] \
      [dict get $row rf] [dict get $row view] [dict get $row flat] [expr {-[dict get $row pessimism]}]]
  }
}
lappend report "arcs that the view times and flat timing does not ([dict size $only_view]):"
dict for {key reason} $only_view {
  lassign $key mode stage port clock check
  lappend report "  $mode $stage $port $clock [arc_type $check]: $reason"
}
lappend report "arcs that flat timing has and the view does not ([dict size $only_flat]):"
dict for {key reason} $only_flat {
  lassign $key mode stage port clock check
  lappend report "  $mode $stage $port $clock [arc_type $check]: $reason"
}
set untimed_count 0
foreach ports [dict values $not_timed] {
  incr untimed_count [llength $ports]
}
lappend report "pins not timed at the top, clocks aside ($untimed_count):"
dict for {key ports} $not_timed {
  lassign $key mode stage reason
  lappend report "  $mode $stage $reason: [join [compact $ports] {, }]"
}

set failures {}
if {$beyond} {
  lappend failures "$beyond arcs beyond the bound"
}
if {$unexplained} {
  lappend failures "$unexplained arcs on one side alone without a reason by design"
}
if {![llength $rows]} {
  lappend failures "no arc compared"
} elseif {[llength $missing]} {
  lappend failures "no [join $missing {, no }] arc compared"
}
if {[llength $empty]} {
  lappend failures "no figures from the [join $empty {, the }]"
}
set verdict PASS
if {[llength $failures]} {
  set verdict "FAIL ([join $failures {, }])"
}
lappend report ""
lappend report "timing model check $corner: [llength $rows] arcs compared, $beyond beyond the bound,\
 [dict size $only_view] view-only, [dict size $only_flat] flat-only, $untimed_count pins not timed: $verdict"

set channel [open $report_path w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "table: $table_path"
puts "report: $report_path"

if {[llength $failures]} {
  exit 1
}
