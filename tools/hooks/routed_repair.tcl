# The router's own repair on a routed database: rounds of repair, routing and
# extraction, each kept only if it gains. Setup and the limits keep the margins
# of flow/common.tcl.
# Its extraction is nominal, where the reports and sign-off read 1.12 times the
# capacitance at slow and 0.88 times at fast, so 12% goes on the wires of paths
# near the setup aim and hold aims 0.02 ns higher than on estimated wires.
# Hold mends failing ends alone: padding every end under the margin took 1,146
# cells in release 1.1 for 55 ends that failed.
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin [expr {$hold_margin + 0.02}] \
  -hold_args [list -hold_missed_only] \
  -fill_share 0.012 \
  -extract_args [list -ext_model_file [extraction_rules_file]] \
  -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -route_args [list -output_drc $reports/5_eco_drc.rpt]
