# The router's own repair on a routed database: rounds of repair, routing and
# extraction, each kept only if it gains. Hold keeps the 0.1 ns margin of the
# earlier steps, for the SRAMs' address and data pins, and setup and the limits
# the margins of flow/common.tcl.
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin 0.1 \
  -extract_args [list -ext_model_file [extraction_rules_file]] \
  -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -route_args [list -output_drc $reports/5_eco_drc.rpt]
