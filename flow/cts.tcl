source [file dirname [info script]]/common.tcl

open_design $results/3_place.odb
set_wire_values

# clock tree
# The kit's Liberty allows a fanout of 8, which binds the tree's leaves too.
# In the partition, clusters of 60 um at the libraries' slew of 92 ps gave
# leaves of 4.2 registers on average and a tree of 2,288 buffers and 30,000
# um2. Clusters of 100 um at 120 ps fill them better. At 150 ps the port paths
# into u_output lost 0.2 ns of setup.
switch $level {
  jd_stage { set leaves {-sink_clustering_max_diameter 100 -max_slew 0.12} }
  jd_top   { set leaves {-sink_clustering_max_diameter 60} }
}
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 {*}$leaves

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# electrical and timing repair
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/4_cts_hold.rpt
report_worst_slack -max > $reports/4_cts.rpt
report_tns -max >> $reports/4_cts.rpt
report_worst_slack -min >> $reports/4_cts.rpt
report_tns -min >> $reports/4_cts.rpt

write_checkpoint 4_cts
