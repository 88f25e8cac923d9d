set level $::env(LEVEL)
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

# Wire values per micron, from the extraction of the routed partition. The
# technology LEF's layer values gave 0.6 times the extracted capacitance, which
# left 0.7 ns of setup unseen until extraction.
proc set_wire_values {} {
  set_wire_rc -signal -resistance 3.17e-3 -capacitance 1.59e-4
  set_wire_rc -clock -resistance 3.30e-3 -capacitance 1.32e-4
}

# Sign-off reads the slow corner with 1.12 times the extraction's nominal
# capacitance and the fast one with 0.88 times. The repairs keep that much in
# hand: 15% of every slew and load limit, and 0.2 ns of setup once the wires
# are routed, the gap seen between the flow's and sign-off's worst path.
set limit_margin 15
set routed_setup_margin 0.2

# The partition's abstract gives its inputs' gate areas. Sign-off's antenna
# check found Metal4 ratios of 216 to 315 against 200 at four of u_stage1's
# inputs, where the router's own check found none, so every net into a
# partition input gets a diode beside the pin. Repairs that buffer such a net
# leave the diode on the driver's side, so the ECO stage adds the missing ones
# again after its repair.
proc add_input_diodes {prefix} {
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
      if {$protected} {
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
