# slow corner only
set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow common.tcl]

set checkpoint build/$level/6_final.odb
if {[info exists ::env(CHECKPOINT)]} {
  set checkpoint $::env(CHECKPOINT)
}
set spef build/$level/final/$level.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach path [list $checkpoint $spef $::env(SDC)] {
  if {![file isfile $path]} {
    error "missing input: $path"
  }
}

read_libraries
read_db $checkpoint
read_spef $spef
set ::clock_tree_built 1
# scan_en and scan_mode stay free as in the layout, so that the scan ports have paths too
set ::scan_controls_free 1
read_sdc $::env(SDC)

# registers at the far end of a port's paths, as {instance clock edge}
proc port_registers {port direction} {
  if {$direction eq "input"} {
    set side Endpoint
    with_output_to_variable paths {
      report_checks -from $port -group_path_count 10000 -endpoint_path_count 1
    }
  } else {
    set side Startpoint
    with_output_to_variable paths {
      report_checks -to $port -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint
    }
  }
  set found {}
  set pattern "$side: (\\S+)\\s+\\((rising|falling) edge-triggered flip-flop clocked by (\\S+?)\\)"
  foreach {match instance edge clock} [regexp -all -inline $pattern $paths] {
    lappend found [list $instance $clock [string map {rising rise falling fall} $edge]]
  }
  return [lsort -unique $found]
}

# insertion delay midway between early and late, as the port budgets count it
proc insertion_delay {instance clock edge} {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} {
      continue
    }
    return [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2}]
  }
  error "no clock pin of $clock on $instance"
}

# clocks, resets, test controls and the stage number have no port register
set controls {clk ring_clk rst_n ring_rst_n scan_en scan_mode stage_id}

# port groups by bus
set groups {}
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $ports {
    set group [regsub {\[\d+\]$} [get_name $port] {}]
    if {$group in $controls} {
      continue
    }
    dict set directions $group $direction
    dict lappend groups $group $port
  }
}

# insertion delay at each group's registers
set table {}
set empty {}
set macros {}
set port_delays {}
dict for {group ports} $groups {
  set direction [dict get $directions $group]
  set registers {}
  foreach port $ports {
    lappend registers {*}[port_registers $port $direction]
  }
  if {![llength $registers]} {
    lappend empty $group
    continue
  }
  set delays {}
  foreach register [lsort -unique $registers] {
    lassign $register instance clock edge
    set delay [insertion_delay $instance $clock $edge]
    if {[get_property [get_cells $instance] is_macro]} {
      dict set macros $instance [get_property [get_cells $instance] ref_name]
    }
    dict lappend delays $clock $delay
    dict set port_delays $clock $instance $delay
  }
  dict for {clock values} $delays {
    lappend table [list $group $direction [llength $ports] $clock $values]
  }
}

# mean over every register of a clock, macros left out
proc clock_mean {clock} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# table
set lines [list "$level at the slow corner: $checkpoint, $spef" \
  "insertion delay in ns at the port registers, midway between early and late" ""]
lappend lines [format "%-16s %-6s %5s %-8s %9s %7s %7s %7s %7s" group dir ports clock registers min max mean skew]
foreach row [lsort -index 0 $table] {
  lassign $row group direction ports clock values
  lappend lines [format "%-16s %-6s %5d %-8s %9d %7.3f %7.3f %7.3f %7.3f" \
    $group $direction $ports $clock {*}[spread $values]]
}
lappend lines "" [format "%-8s %9s %7s %7s %7s %7s %13s" clock registers min max mean skew "all registers"]
dict for {clock delays} $port_delays {
  lappend lines [format "%-8s %9d %7.3f %7.3f %7.3f %7.3f %13.3f" \
    $clock {*}[spread [dict values $delays]] [clock_mean $clock]]
}
dict for {instance master} $macros {
  lappend lines "$instance ($master) counts at its clock pin, without its own tree"
}
set channel [open $reports/port_clocks.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $empty]} {
  error "no port register for [join $empty {, }]"
}
