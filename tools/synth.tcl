set level $::env(LEVEL)
set synth_dir $::env(SYNTH_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $synth_dir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# scan flops come in at layout
set_dont_use {
  sg13g2_sdf*
  sg13g2_sighold
  sg13g2_dlygate*
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The late derate is set 5% above the layout's, as room for the wires and the
# clock tree that synthesis only estimates.
set_timing_derate -late $::env(SYNTH_LATE_DERATE)

# the wrappers' clock gates and clamps stay as placed, also where always enabled
set wrapper_cells [get_cells -hierarchical -quiet *.u_cell]
if {[llength $wrapper_cells]} {
  set_dont_touch $wrapper_cells
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $synth_dir/stages

write_netlist $synth_dir/$level.v
write_register_record $synth_dir/$level.registers.tsv

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_checks.txt
report_memories > $report_dir/synth_memories.txt

# cell counts by kind
set kinds {register 0 macro 0 clock_gate 0 buffer 0 tie 0 logic 0}
set areas $kinds
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $master]} {
    set kind tie
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    set kind register
  } else {
    set kind logic
  }
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
}
set total_cells 0
set total_area 0.0
set counts [open $report_dir/synth_counts.txt w]
puts $counts [format "%-12s %8s %12s" kind cells area_um2]
foreach kind [dict keys $kinds] {
  puts $counts [format "%-12s %8d %12.1f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
  incr total_cells [dict get $kinds $kind]
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
set standard_cells [expr {$total_cells - [dict get $kinds macro]}]
set logic_cells [expr {$standard_cells - [dict get $kinds buffer] - [dict get $kinds tie]}]
puts $counts [format "%-12s %8d %12.1f" total $total_cells $total_area]
puts $counts [format "%-12s %8d" standard $standard_cells]
puts $counts [format "%-12s %8d" no_buf_tie $logic_cells]
set estimate [open $report_dir/synth_estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
if {[llength $slacks]} {
  set estimated [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
  puts $counts [format "%-12s %8.3f" slack_ns $estimated]
}
puts $counts [format "%-12s %8.3f" ideal_ns [worst_slack -max]]
close $counts

# timing stub of the partition for the top's synthesis
if {[info exists ::env(SYNTH_STUB_LIB)]} {
  set setup_ns 0.40
  set clock_to_output_ns 0.60
  set clock_ports {}
  set owner {}
  set async_pins {}
  foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
  }
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_ports $source 1
    foreach pin [all_registers -clock [get_name $clock] -data_pins] {
      dict set owner [get_full_name $pin] $source
    }
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      dict set owner [get_full_name $pin] $source
    }
  }

  set buses {}
  set bits {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name]} {
      set related clock
    } else {
      if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
      } else {
        set ends [get_fanin -to $port -startpoints_only]
      }
      set related {}
      foreach end $ends {
        set end [get_full_name $end]
        if {[dict exists $owner $end] && ![dict exists $async_pins $end]} {
          set related [dict get $owner $end]
          break
        }
      }
    }
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit {}
    }
    dict set buses $base direction $direction
    dict lappend bits $base $bit
    if {$related ne ""} {
      dict set buses $base related $related
    }
  }

  set library_text {library (LEVEL_stub) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125 ;
TYPES
  cell (LEVEL) {
    area : AREA ;
    dont_touch : true ;
    interface_timing : true ;
PINS
  }
}
}
  set type_text {  type (bus_WIDTH) {
    base_type : array ;
    data_type : bit ;
    bit_width : WIDTH ;
    bit_from : HIGH ;
    bit_to : 0 ;
    downto : true ;
  }}
  set pin_text {    KIND (NAME) {
      BUS_TYPE
      direction : DIRECTION ;
      BODY
    }}
  set setup_text {timing () {
        related_pin : "CLOCK" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("SETUP") ; }
        fall_constraint (scalar) { values ("SETUP") ; }
      }}
  set output_text {timing () {
        related_pin : "CLOCK" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("DELAY") ; }
        cell_fall (scalar) { values ("DELAY") ; }
        rise_transition (scalar) { values ("0.2") ; }
        fall_transition (scalar) { values ("0.2") ; }
      }}

  set types {}
  set pins {}
  dict for {base info} $buses {
    set direction [dict get $info direction]
    set related [expr {[dict exists $info related] ? [dict get $info related] : ""}]
    if {[lindex [dict get $bits $base] 0] eq ""} {
      set kind pin
      set bus_type ""
    } else {
      set width [llength [dict get $bits $base]]
      set kind bus
      set bus_type "bus_type : bus_$width ;"
      dict set types $width [string map [list WIDTH $width HIGH [expr {$width - 1}]] $type_text]
    }
    if {$related eq "clock"} {
      set body "clock : true ;\n      capacitance : 0.005 ;"
    } elseif {$related eq ""} {
      set body [expr {$direction eq "input" ? "capacitance : 0.005 ;" : ""}]
    } elseif {$direction eq "input"} {
      set body "capacitance : 0.005 ;\n      [string map [list CLOCK $related SETUP $setup_ns] $setup_text]"
    } else {
      set body [string map [list CLOCK $related DELAY $clock_to_output_ns] $output_text]
    }
    lappend pins [string map [list KIND $kind NAME $base BUS_TYPE $bus_type DIRECTION $direction BODY $body] $pin_text]
  }

  set text [string map [list \
    LEVEL $level \
    AREA [format %.1f $total_area] \
    TYPES [join [dict values $types] \n] \
    PINS [join $pins \n]] $library_text]
  regsub -all {\n *(?=\n)} $text {} text
  set stub [open $::env(SYNTH_STUB_LIB) w]
  puts -nonewline $stub $text
  close $stub
}
