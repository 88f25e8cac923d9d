source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_design $results/5_eco.odb

# hand-off, written ahead of the extraction, which drops the router's patches
file mkdir $results/final
write_checkpoint 6_final
write_def $results/final/$level.def
write_verilog $results/final/$level.v

# extracted wires
extract_wires $results/final/$level.spef

# checks on the routed database
check_placement -verbose
report_checks -path_delay max -group_path_count 5 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_final_hold.rpt
report_worst_slack -max > $reports/6_final.rpt
report_tns -max >> $reports/6_final.rpt
report_worst_slack -min >> $reports/6_final.rpt
report_tns -min >> $reports/6_final.rpt
report_design_area >> $reports/6_final.rpt

# GDS: the routed DEF with the cells' and SRAMs' own layouts, merged by KLayout
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $kit/sg13g2_sram/lef/$master.lef
  lappend layouts $kit/sg13g2_sram/gds/$master.gds
}
# The DEF reader looks for a relative LEF path beside the DEF, where it finds
# nothing and says so only in a warning; without the partition's abstract it
# turned u_stage3 and u_stage4 (R180) about their corners, one partition away.
if {$level eq "jd_top"} {
  lappend lefs [file normalize $::env(STAGE_VIEWS)/jd_stage.lef]
  lappend layouts [file normalize [file dirname $::env(STAGE_VIEWS)]/final/jd_stage.gds]
}
exec klayout -zz \
  -rd def_file=$results/final/$level.def \
  -rd lefs=[join $lefs ,] \
  -rd layouts=[join $layouts ,] \
  -rd layer_map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
  -rd top=$level \
  -rd out=$results/final/$level.gds \
  -r [file dirname [info script]]/gds.py >@ stdout 2>@ stderr
