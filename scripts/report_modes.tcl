source [file join [file dirname [info script]] .. flow common.tcl]

set checkpoint $::env(CHECKPOINT)
set mode $::env(MODE)

# the mode files that sign-off reads, with the flow's variant left off
if {$level eq "jd_stage" && $mode ne "shift"} {
  set sdc constraints/jd_stage_func.sdc
} else {
  set sdc constraints/${level}_$mode.sdc
}
if {![file exists $sdc]} {
  error "no constraints for $level in mode $mode"
}

read_libraries
read_db $checkpoint
read_sdc $sdc

set_wire_values
estimate_parasitics -placement

# worst paths of each group
set name [file rootname [file tail $checkpoint]]_$mode
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/$name.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/${name}_ends.rpt

set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "%s %s %s: wns %.3f ns, tns %.3f ns" $level $mode $sdc $worst $total]
