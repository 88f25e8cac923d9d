kind = "block"
kit = "ihp-sg13g2"
# planned size 28,000 cells of the top's own logic at four lanes; the ceiling is twice that
cells = 56000

[limits]
# 2% per rail at 1.25 times full load is 1.6% at the workload's power: 1.0% here, 0.6% in jd_stage
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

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

# samples and every output of the core clock
[[timing.port]]
name = "*"
modes = ["func4", "func2"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "est_*"
modes = ["func4", "func2"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pwr_*"
modes = ["func4", "func2"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func4", "func2"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func4", "func2"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan shift at 25 MHz from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload, sixteen codes, four stages
[[goal]]
figure = "bench_field_interval_cycles"
max = 8680

# outline at RTL freeze: 3,597.12 x 2,766.96 um at 1.3:1, sized for 62% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 9960000

# release 1.1: 5% of the core period kept beyond the uncertainty, at every corner and mode,
# so that the partition's timing views can carry corner wires and derate
[[goal]]
figure = "setup_slack_ns"
min = 0.40

# release 1.2: power on the workload of release 1.1 (289.0 mW, four partitions included),
# about a tenth less
[[goal]]
figure = "power_mw"
max = 260.0
