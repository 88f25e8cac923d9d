# Bench runs: "make bench" runs every plusargs entry of design.json in poppy,
# in four states, and "make bench-verilator" runs them as the sign-off command
# builds them. Either takes RUNS='"+test=power +seed=4"' for a subset.
RUNS ?=

BENCH_RECIPE = tools/sim/bench.sh poppy $(RUNS)

.PHONY: bench-verilator
bench-verilator:
	tools/sim/bench.sh verilator $(RUNS)

# unit bench of the crossings between the core and the ring: the power sequencer
# against the ring bypass, and the request and acknowledge handshakes
CROSSING_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	rtl/jd_sync.sv rtl/jd_reset_sync.sv rtl/jd_clock_gate.sv rtl/jd_top_power_seq.sv rtl/jd_top_ring_bypass.sv \
	rtl/jd_top_ring_node.sv rtl/jd_top_snapshot.sv rtl/jd_top_status.sv rtl/jd_stage_status.sv rtl/jd_stage_ring.sv \
	tb/jd_ring_crossing_tb.sv
CROSSING_RECIPE = mkdir -p $(BUILD)/bench/crossing && \
	poppy sim --top jd_ring_crossing_tb --timescale 1ns/1ps --cache $(BUILD)/bench/crossing/cache $(CROSSING_FILES) \
	  > $(BUILD)/bench/crossing/crossing.log 2>&1 && tail -n 1 $(BUILD)/bench/crossing/crossing.log | grep -qx 'BENCH PASS' \
	  || { grep -m 5 'ERROR\|FAIL' $(BUILD)/bench/crossing/crossing.log; false; }
