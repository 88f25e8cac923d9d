kind = "block"
kit = "ihp-sg13g2"
# planned size 24,000 cells at four lanes; the ceiling is twice that
cells = 48000

[limits]
# 2% per rail at 1.25 times full load is 1.6% at the workload's power: 0.6% here, 1.0% in jd_top
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func4", "func2"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func4", "func2"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 1,756.80 x 1,031.94 um, sized for 63% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 1815000

# release 1.1: 5% of the core period kept beyond the uncertainty, at every corner and mode,
# so that the partition's timing views can carry corner wires and derate
[[goal]]
figure = "setup_slack_ns"
min = 0.40

# release 1.2: placed standard-cell area at the specification's 63% of the free rows
# (release 1.1: 859,253 um2, 65.8% placed), with the outline unchanged
[[goal]]
figure = "cell_area_um2"
max = 823000

# release 1.2: power on the workload of release 1.1 (61.4 mW), about a tenth less
[[goal]]
figure = "power_mw"
max = 55.0
