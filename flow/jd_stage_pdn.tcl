source [file dirname [info script]]/common.tcl

open_design $results/1_floorplan.odb

# flops become scan flops before the grid is built
if {[info exists ::env(SCAN_REPLACE)] && $::env(SCAN_REPLACE) ne ""} {
  source $::env(SCAN_REPLACE)
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the partition's own TopMetal1 straps, which are its supply pins
define_pdn_grid -name stage -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid stage -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid stage -layer TopMetal1 -width 2.2 -pitch 65.6 -offset 16.4 -spacing 30.6
add_pdn_connect -grid stage -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 33.6 -offset 8.4 -spacing 14.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 2_pdn
