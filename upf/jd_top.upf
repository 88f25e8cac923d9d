# domains
# PD_AON takes the top's own scope, with u_stage1 and u_stage2 in it
create_power_domain PD_AON
create_power_domain PD_SW -elements {u_stage3 u_stage4}

# isolation
# the clamps are jd_clamp_and and jd_clamp_or cells that the rtl places in jd_top (u_clamp_*), so no strategy
# maps an isolation cell and nothing is inserted
# scan_mode forces every clamp open in the rtl, and the scan outputs are clamped outside test mode
set_isolation iso_core -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_power_seq/isolate -isolation_sense high -location parent
set_isolation iso_ready -domain PD_SW -applies_to outputs -clamp_value 1 \
  -isolation_signal u_power_seq/isolate -isolation_sense high -location parent
set_isolation iso_ring -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ring_bypass/joined -isolation_sense low -location parent
set_isolation iso_scan -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal scan_mode -isolation_sense low -location parent

# supplies and the pins of each strategy
# openroad's read_upf has neither supply commands nor element lists, so it skips this part, and a flow run there
# must give the domains their supplies by name
if {[llength [info commands create_supply_net]]} {
  # the switch that cuts VDD_SW is outside the block, so VDD_SW enters on a port of its own
  create_supply_port VDD
  create_supply_port VDD_SW
  create_supply_port VSS
  create_supply_net VDD -domain PD_AON
  create_supply_net VDD_SW -domain PD_SW
  create_supply_net VSS -domain PD_AON
  create_supply_net VSS -domain PD_SW -reuse
  connect_supply_net VDD -ports VDD
  connect_supply_net VDD_SW -ports VDD_SW
  connect_supply_net VSS -ports VSS
  set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
  set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

  set_isolation iso_core -update -domain PD_SW \
    -elements {u_stage4/tap_valid u_stage4/tap_last u_stage4/tap_data}
  set_isolation iso_ready -update -domain PD_SW -elements {u_stage3/up_ready}
  set_isolation iso_ring -update -domain PD_SW -elements {u_stage4/ring_out_valid u_stage4/ring_out_data}
  set_isolation iso_scan -update -domain PD_SW -elements {u_stage4/scan_out}
}
