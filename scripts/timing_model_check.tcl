# A hierarchical pin has no timing node, so the flat figures run between the
# leaf pins next to each partition pin. The wire from the partition pin to that
# leaf pin is in the view's figure alone, and the column "wire" bounds it.

source [file join [file dirname [info script]] .. flow common.tcl]

set stages {u_stage1 u_stage2 u_stage3 u_stage4}
set clock_pins {clk ring_clk}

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

# the view, read as text, so that its tables are looked up here at the flat slews and loads

# values(...) of a table as a list of rows
proc table_rows {text} {
  set rows {}
  foreach {-> row} [regexp -all -inline {"([^"]*)"} $text] {
    lappend rows [split [string map {" " ""} $row] ,]
  }
  return $rows
}

proc parse_view {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set library ""
  set cell ""
  set templates {}
  set arcs {}
  set caps {}
  set directions {}
  set stack {}
  set pin ""
  set values_open 0
  foreach line $lines {
    set text [string trim $line]
    if {$values_open} {
      append values_text $text
      if {[string match {*);} $text]} {
        set values_open 0
        dict set table values [table_rows $values_text]
      }
      continue
    }
    if {[regexp {^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> name]} {
      set library $name
      lappend stack library
      continue
    }
    if {[regexp {^lu_table_template\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> name]} {
      set template_name $name
      set template [dict create vars {} index {}]
      lappend stack template
      continue
    }
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> name]} {
      set cell $name
      lappend stack cell
      continue
    }
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> name]} {
      set pin $name
      lappend stack pin
      continue
    }
    if {[regexp {^timing\s*\(\s*\)\s*\{} $text]} {
      set arc [dict create pin $pin related "" type "" early 0 tables {}]
      lappend stack timing
      continue
    }
    if {[lindex $stack end] eq "timing" &&
        [regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $text -> kind name]} {
      set table [dict create kind $kind template $name index {}]
      lappend stack table
      continue
    }
    if {[string match *\{ $text]} {
      lappend stack other
      continue
    }
    if {$text eq "\}"} {
      set top [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch $top {
        template { dict set templates $template_name $template }
        table { dict set arc tables [dict get $table kind] $table }
        timing { lappend arcs $arc }
        pin { set pin "" }
      }
      continue
    }
    set where [lindex $stack end]
    if {$where eq "template"} {
      if {[regexp {^variable_(\d)\s*:\s*(\w+)} $text -> n var]} {
        dict set template vars $n $var
      } elseif {[regexp {^index_(\d)\s*\(\s*"([^"]*)"} $text -> n index]} {
        dict set template index $n [split [string map {" " ""} $index] ,]
      }
    } elseif {$where eq "table"} {
      if {[regexp {^index_(\d)\s*\(\s*"([^"]*)"} $text -> n index]} {
        dict set table index $n [split [string map {" " ""} $index] ,]
      } elseif {[regexp {^values\s*\((.*)$} $text -> rest]} {
        set values_text $rest
        if {[string match {*);} $text]} {
          dict set table values [table_rows $values_text]
        } else {
          set values_open 1
        }
      }
    } elseif {$where eq "timing"} {
      if {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $text -> name]} {
        dict set arc related $name
      } elseif {[regexp {^timing_type\s*:\s*(\w+)} $text -> name]} {
        dict set arc type $name
      } elseif {[regexp {^sdf_cond\s*:} $text]} {
        # the view's writer puts the early times in the group with an sdf_cond
        dict set arc early 1
      }
    } elseif {$where eq "pin"} {
      if {[regexp {^capacitance\s*:\s*([-0-9.eE+]+)} $text -> value]} {
        dict set caps $pin $value
      } elseif {[regexp {^direction\s*:\s*(\w+)} $text -> value]} {
        dict set directions $pin $value
      }
    }
  }
  return [dict create library $library cell $cell templates $templates arcs $arcs caps $caps \
    directions $directions]
}

# linear interpolation, and extrapolation from the last two points, as STA does
proc interpolate {index values x} {
  set n [llength $index]
  if {$n == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# a table's value at the named variables, such as {related_pin_transition 0.05 constrained_pin_transition 0.1}
proc lookup {view table at} {
  set name [dict get $table template]
  set rows [dict get $table values]
  if {$name eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set template [dict get $view templates $name]
  set vars [dict get $template vars]
  set index [dict merge [dict get $template index] [dict get $table index]]
  set x1 [dict get $at [dict get $vars 1]]
  if {![dict exists $vars 2]} {
    return [interpolate [dict get $index 1] [lindex $rows 0] $x1]
  }
  set x2 [dict get $at [dict get $vars 2]]
  set column {}
  foreach row $rows {
    lappend column [interpolate [dict get $index 2] $row $x2]
  }
  return [interpolate [dict get $index 1] $column $x1]
}

set model [parse_view $view]
if {[dict get $model cell] ne "jd_stage"} {
  refuse "wrong view: $view is of cell '[dict get $model cell]', not jd_stage"
}
if {[dict get $model library] ne "jd_stage_$corner"} {
  refuse "wrong view: $view is library '[dict get $model library]', not jd_stage_$corner"
}
lassign [liberty_pvt $view] view_voltage view_temperature
lassign [liberty_pvt $cell_lib] cell_voltage cell_temperature
if {abs($view_voltage - $cell_voltage) > 1e-6 || abs($view_temperature - $cell_temperature) > 1e-6} {
  refuse "wrong view: $view is characterized at ${view_voltage} V ${view_temperature} C, the $corner corner is ${cell_voltage} V ${cell_temperature} C"
}

# arcs of the view by {pin clock check}, check one of setup, hold, max, min
set view_arcs {}
foreach arc [dict get $model arcs] {
  set pin [dict get $arc pin]
  set clock [dict get $arc related]
  switch [dict get $arc type] {
    setup_rising { set checks setup }
    hold_rising { set checks hold }
    rising_edge {
      # one group without sdf_cond holds both times if the view gives no early group
      set checks [expr {[dict get $arc early] ? "min" : "max"}]
    }
    default { continue }
  }
  foreach check $checks {
    dict set view_arcs [list $pin $clock $check] $arc
  }
}
# a view with a late group alone serves the early time from it too
dict for {key arc} $view_arcs {
  lassign $key pin clock check
  if {$check eq "max" && ![dict exists $view_arcs [list $pin $clock min]]} {
    dict set view_arcs [list $pin $clock min] $arc
  }
}
if {![dict size $view_arcs]} {
  refuse "wrong view: $view has no setup, hold or clock-to-output arcs"
}
puts "view $view: library [dict get $model library], [dict size $view_arcs] arcs, ${view_voltage} V ${view_temperature} C"

# the flat design, as scripts/flat_timing.tcl reads it, with the sign-off corner extraction

read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_verilog $stage_netlist
read_verilog $top_netlist
link_design -hier jd_top
read_spef $top_spef
foreach stage $stages {
  read_spef -path $stage $stage_spef
}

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
  refuse "wrong SPEF: [llength $bare] drivers with loads have no extracted wires, such as [lrange $bare 0 4]"
}

# wire capacitance of the top's nets, in pF, from the top's SPEF
proc top_wire_caps {path scale} {
  set names {}
  set caps {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      dict set names *$id [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set caps [string map {\\ ""} $net] [expr {$total * $scale}]
    }
  }
  close $channel
  return $caps
}
set top_caps [top_wire_caps $top_spef [dict get $spef_scale jd_top]]

proc name {object} {
  return [get_full_name $object]
}

proc inside {pin stage} {
  return [string match $stage/* [name $pin]]
}

proc leaf_pins {hpin} {
  return [sta::net_pins [$hpin net]]
}

proc pin_cap {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    return 0.0
  }
  return [get_property $port capacitance]
}

# partition pins by instance, with the top net of each
set partition_pins {}
set on_net {}
foreach stage $stages {
  foreach hpin [get_pins $stage/*] {
    set port [string range [name $hpin] [string length $stage/] end]
    set direction [get_property $hpin direction]
    set net [$hpin net]
    set net_name [expr {$net eq "NULL" ? "" : [name $net]}]
    dict set partition_pins $stage $port [list $direction $net_name]
    if {$net_name ne ""} {
      dict lappend on_net $net_name [list $stage $port $direction]
    }
  }
}

# what the top puts on an output pin as the view sees it: the top's wire, the
# top's own load pins and the other partitions' pins at their view capacitance
proc top_load {stage port} {
  global partition_pins on_net top_caps model stages
  lassign [dict get $partition_pins $stage $port] direction net_name
  set load 0.0
  if {[dict exists $top_caps $net_name]} {
    set load [dict get $top_caps $net_name]
  }
  set hpin [get_pins $stage/$port]
  foreach pin [leaf_pins $hpin] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set within 0
    foreach other $stages {
      if {[inside $pin $other]} {
        set within 1
      }
    }
    if {!$within} {
      set load [expr {$load + [pin_cap $pin]}]
    }
  }
  foreach entry [dict get $on_net $net_name] {
    lassign $entry other other_port other_direction
    if {$other_direction eq "input" && [dict exists $model caps $other_port]} {
      set load [expr {$load + [dict get $model caps $other_port]}]
    }
  }
  return $load
}

# constant logic value on the top side of a partition pin, or X
proc held_value {stage port} {
  foreach pin [leaf_pins [get_pins $stage/$port]] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return $value
    }
  }
  return X
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# the transition and min/max of a path from its tag
proc tag_parts {path} {
  if {![regexp {(\^|v)(min|max)\s+(\S+)\s+(\^|v)} [$path tag] -> mark side clock edge]} {
    return {}
  }
  return [list [expr {$mark eq "^" ? "rise" : "fall"}] $side $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
}

# first leaf pins of each clock inside each partition
proc clock_roots {stage} {
  global clock_pins
  set roots {}
  foreach clock $clock_pins {
    foreach pin [leaf_pins [get_pins $stage/$clock]] {
      if {[inside $pin $stage] && [get_property $pin direction] eq "input"} {
        dict lappend roots $clock $pin
      }
    }
  }
  return $roots
}

# flat figures of one partition in the present mode and derates
proc measure_stage {stage roots} {
  global partition_pins clock_pins
  set found {}
  dict for {port info} [dict get $partition_pins $stage] {
    lassign $info direction net_name
    if {$port in $clock_pins} {
      continue
    }
    set hpin [get_pins $stage/$port]
    if {$direction eq "input"} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_through $hpin -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set clock_path [$end target_clk_path]
          if {$clock_path eq "NULL" || $clock_path eq ""} {
            continue
          }
          set role [$end check_role]
          switch $role {
            setup - recovery { set check setup; set side max; set clock_side min }
            hold - removal { set check hold; set side min; set clock_side max }
            default { continue }
          }
          set clock [name [$end target_clk]]
          if {![dict exists $roots $clock]} {
            continue
          }
          # first point inside the partition
          set points [$end points]
          set first -1
          for {set i 0} {$i < [llength $points]} {incr i} {
            if {[inside [[lindex $points $i] pin] $stage]} {
              set first $i
              break
            }
          }
          if {$first < 0} {
            continue
          }
          set entry [lindex $points $first]
          set data_in [ns [expr {[[lindex $points end] arrival] - [$entry arrival]}]]
          set wire 0.0
          if {$first > 0} {
            set wire [ns [expr {[$entry arrival] - [[lindex $points [expr {$first - 1}]] arrival]}]]
          }
          set data_slew [get_property [$entry pin] slew_${side}_$rf]
          # the clock from its first leaf pin inside to the register
          set root ""
          foreach pin [$clock_path pins] {
            if {$pin in [dict get $roots $clock]} {
              set root $pin
            }
          }
          if {$root eq ""} {
            continue
          }
          set clock_in [ns [expr {[$clock_path arrival] - [sta::Pin_arrival $root rise $clock_side]}]]
          set clock_slew [get_property $root slew_${clock_side}_rise]
          set margin [ns [$end margin]]
          if {$check eq "setup"} {
            set value [expr {$data_in + $margin - $clock_in}]
          } else {
            set value [expr {$clock_in - $data_in + $margin}]
          }
          set key [list $port $clock $check $rf]
          # the view keeps the largest margin over the registers, for setup and hold alike
          if {![dict exists $found $key] || $value > [dict get $found $key value]} {
            dict set found $key [dict create value $value data_slew $data_slew clock_slew $clock_slew \
              data_in $data_in clock_in $clock_in margin $margin wire $wire load "" \
              endpoint [name [$end pin]] role $role]
          }
        }
      }
    } else {
      set driver ""
      foreach pin [leaf_pins $hpin] {
        if {[inside $pin $stage] && [get_property $pin direction] eq "output"} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        continue
      }
      set vertex [lindex [$driver vertices] 0]
      set load [top_load $stage $port]
      foreach rf {rise fall} {
        foreach side {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
          if {$path eq "NULL" || $path eq ""} {
            continue
          }
          set parts [tag_parts $path]
          if {![llength $parts]} {
            continue
          }
          lassign $parts -> -> clock edge
          if {![dict exists $roots $clock] || $edge ne "rise"} {
            continue
          }
          set root [lindex [dict get $roots $clock] 0]
          set value [ns [expr {[$path arrival] - [sta::Pin_arrival $root rise $side]}]]
          set clock_slew [get_property $root slew_${side}_rise]
          dict set found [list $port $clock $side $rf] [dict create value $value data_slew "" \
            clock_slew $clock_slew data_in "" clock_in "" margin "" wire "" load $load \
            endpoint [name $driver] role clock_to_output]
        }
      }
    }
  }
  return $found
}

# the view's figure at the flat slews and load
proc view_value {arc check rf figures} {
  global model
  if {$check in {setup hold}} {
    set table [dict get $arc tables ${rf}_constraint]
    set at [dict create related_pin_transition [dict get $figures clock_slew] \
      constrained_pin_transition [dict get $figures data_slew]]
  } else {
    set table [dict get $arc tables cell_$rf]
    set at [dict create input_net_transition [dict get $figures clock_slew] \
      total_output_net_capacitance [dict get $figures load]]
  }
  return [lookup $model $table $at]
}

proc arc_type {check} {
  return [dict get {setup "input setup" hold "input hold" max "clock-to-output max" min "clock-to-output min"} $check]
}

# the modes

set ::clock_tree_built 1
set rows {}
set only_view {}
set only_flat {}
set unexplained 0
set table_path $results/timing_model_$corner.tsv
set report_path $results/timing_model_$corner.rpt

foreach mode $modes {
  set_mode $mode
  read_sdc [dict get $mode_sdc $mode]
  # the resets into the stages, as scripts/flat_timing.tcl bounds them
  set_max_delay -ignore_clock_latency 16.0 -from [get_ports {rst_n ring_rst_n}] \
    -through [get_pins {u_stage*/rst_n u_stage*/ring_rst_n}]

  foreach stage $stages {
    set roots [clock_roots $stage]
    dict set flat $mode $stage derated [measure_stage $stage $roots]
  }
  # the same without the constraints' OCV derates
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach stage $stages {
    set roots [clock_roots $stage]
    dict set flat $mode $stage plain [measure_stage $stage $roots]
  }

  foreach stage $stages {
    set derated [dict get $flat $mode $stage derated]
    set plain [dict get $flat $mode $stage plain]
    set flat_keys {}
    foreach key [dict keys $derated] {
      dict set flat_keys [lrange $key 0 2] 1
    }
    # pins and arcs on one side alone
    dict for {key arc} $view_arcs {
      lassign $key port clock check
      if {[dict exists $flat_keys $key]} {
        continue
      }
      set reason ""
      set held [held_value $stage $port]
      if {$held ne "X"} {
        set reason "held at $held in the top (tie cell or case analysis), no flat path"
      } elseif {[string match scan_in* $port] && [held_value $stage scan_en] eq "0"} {
        set reason "shift path only: scan_en is held at 0 in $mode, so the flat design has no path"
      }
      if {$reason eq ""} {
        set reason "UNEXPLAINED: the view has the arc, flat timing finds no path"
        incr unexplained
      }
      lappend only_view [list $mode $stage $port $clock $check $reason]
    }
    foreach key [dict keys $flat_keys] {
      if {[dict exists $view_arcs $key]} {
        continue
      }
      lassign $key port clock check
      if {$port in {rst_n ring_rst_n} && $check eq "hold"} {
        # jd_top.sdc false-paths hold to u_stage*/rst_n and ring_rst_n, which a flat path can't end at, and the
        # view's constraints false-path hold from the reset ports: the release is timed inside, behind jd_reset_sync
        set reason "removal through the reset pin: no hold check by design (jd_top.sdc set_false_path -hold -to the\
 stage resets, which a flat path can't end at; the partition's set_false_path -hold -from the reset ports)"
      } else {
        set reason "UNEXPLAINED: flat timing finds a path, the view has no arc"
        incr unexplained
      }
      lappend only_flat [list $mode $stage $port $clock $check $reason]
    }
    # compared arcs
    dict for {key figures} $derated {
      lassign $key port clock check rf
      set view_key [list $port $clock $check]
      if {![dict exists $view_arcs $view_key]} {
        continue
      }
      set liberty [view_value [dict get $view_arcs $view_key] $check $rf $figures]
      set value [dict get $figures value]
      set plain_value ""
      if {[dict exists $plain $key]} {
        set plain_value [dict get $plain $key value]
      }
      lappend rows [dict create corner $corner mode $mode instance $stage pin $port clock $clock \
        check $check rf $rf liberty $liberty flat $value flat_underated $plain_value figures $figures]
    }
  }
}

# results

proc fmt {value {digits 4}} {
  if {$value eq ""} {
    return -
  }
  return [format %.${digits}f $value]
}

set channel [open $table_path w]
puts $channel "# timing model check, corner $corner ($corner_name)"
puts $channel "# view: $view (from the flow's nominal extraction, build/jd_stage/views/jd_stage_$corner.spef)"
puts $channel "# flat: $stage_netlist + $top_netlist, SPEF $stage_spef (C_UNIT [dict get $spef_scale jd_stage] pF) and $top_spef (C_UNIT [dict get $spef_scale jd_top] pF)"
puts $channel "# times in ns, slews in ns, load in pF; diff = flat - liberty; flat_underated with set_timing_derate 1.0"
puts $channel [join {corner mode instance pin clock arc transition liberty flat diff flat_underated diff_underated \
  data_slew clock_slew load data_in clock_in check wire endpoint role} \t]
foreach row $rows {
  set figures [dict get $row figures]
  set diff [expr {[dict get $row flat] - [dict get $row liberty]}]
  set plain_diff ""
  if {[dict get $row flat_underated] ne ""} {
    set plain_diff [expr {[dict get $row flat_underated] - [dict get $row liberty]}]
  }
  puts $channel [join [list $corner [dict get $row mode] [dict get $row instance] [dict get $row pin] \
    [dict get $row clock] [dict get $row check] [dict get $row rf] [fmt [dict get $row liberty]] \
    [fmt [dict get $row flat]] [fmt $diff] [fmt [dict get $row flat_underated]] [fmt $plain_diff] \
    [fmt [dict get $figures data_slew]] [fmt [dict get $figures clock_slew]] [fmt [dict get $figures load] 5] \
    [fmt [dict get $figures data_in]] [fmt [dict get $figures clock_in]] [fmt [dict get $figures margin]] \
    [fmt [dict get $figures wire]] [dict get $figures endpoint] [dict get $figures role]] \t]
}
close $channel

set report {}
lappend report "timing model check, corner $corner ($corner_name)"
lappend report "view $view: library [dict get $model library], ${view_voltage} V ${view_temperature} C,\
 characterized from the flow's nominal extraction (C_UNIT 1 pF, the flow's via resistances)"
lappend report "flat: sign-off corner extraction $stage_spef (C_UNIT [dict get $spef_scale jd_stage] pF),\
 $top_spef (C_UNIT [dict get $spef_scale jd_top] pF)"
lappend report "modes: $modes; [llength $rows] arcs compared; diff = flat - liberty in ns"
lappend report ""
foreach check {setup hold max min} {
  set chosen {}
  foreach row $rows {
    if {[dict get $row check] eq $check} {
      lappend chosen [list [expr {[dict get $row flat] - [dict get $row liberty]}] $row]
    }
  }
  if {![llength $chosen]} {
    lappend report "[arc_type $check]: no arcs compared"
    continue
  }
  set diffs [lmap entry $chosen { lindex $entry 0 }]
  set plain_diffs {}
  foreach entry $chosen {
    set row [lindex $entry 1]
    if {[dict get $row flat_underated] ne ""} {
      lappend plain_diffs [expr {[dict get $row flat_underated] - [dict get $row liberty]}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$diffs] / [llength $diffs]}]
  set plain_mean [expr {[llength $plain_diffs] ? [tcl::mathop::+ {*}$plain_diffs] / [llength $plain_diffs] : 0}]
  lappend report [format "%s: %d arcs, diff min %+.4f mean %+.4f max %+.4f; without derate min %+.4f mean %+.4f max %+.4f" \
    [arc_type $check] [llength $diffs] [tcl::mathfunc::min {*}$diffs] $mean [tcl::mathfunc::max {*}$diffs] \
    [tcl::mathfunc::min {*}$plain_diffs] $plain_mean [tcl::mathfunc::max {*}$plain_diffs]]
  lappend report [format "  %-8s %-6s %-9s %-18s %-5s %-9s %-9s %-9s %-9s %-9s" \
    corner mode instance pin clock liberty flat diff underated diff_und]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $chosen { list [expr {abs([lindex $entry 0])}] {*}$entry }]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry -> diff row
    set plain_diff -
    if {[dict get $row flat_underated] ne ""} {
      set plain_diff [format %+.4f [expr {[dict get $row flat_underated] - [dict get $row liberty]}]]
    }
    lappend report [format "  %-8s %-6s %-9s %-18s %-5s %9.4f %9.4f %+9.4f %9s %9s" \
      $corner [dict get $row mode] [dict get $row instance] "[dict get $row pin] [string index [dict get $row rf] 0]" \
      [dict get $row clock] [dict get $row liberty] [dict get $row flat] $diff \
      [fmt [dict get $row flat_underated]] $plain_diff]
  }
  lappend report ""
}
lappend report "arcs the model has and flat timing does not time ([llength $only_view]):"
foreach entry $only_view {
  lassign $entry mode stage port clock check reason
  lappend report "  $mode $stage $port $clock [arc_type $check]: $reason"
}
lappend report "arcs flat timing has and the model leaves out ([llength $only_flat]):"
foreach entry $only_flat {
  lassign $entry mode stage port clock check reason
  lappend report "  $mode $stage $port $clock [arc_type $check]: $reason"
}
set verdict PASS
if {$unexplained} {
  set verdict "FAIL ($unexplained arcs on one side alone without a reason by design)"
}
if {![llength $rows]} {
  set verdict "FAIL (no arc compared)"
  set unexplained 1
}
lappend report ""
lappend report "timing model check $corner: [llength $rows] arcs compared, [llength $only_view] view-only, [llength $only_flat] flat-only: $verdict"

set channel [open $report_path w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "table: $table_path"
puts "report: $report_path"

if {$unexplained} {
  exit 1
}
