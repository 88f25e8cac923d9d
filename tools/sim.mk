# Bench runs: "make bench" runs every plusargs entry of design.json in poppy,
# in four states, and "make bench-verilator" runs them as the sign-off command
# builds them. Either takes RUNS='"+test=power +seed=4"' for a subset.
RUNS ?=

BENCH_RECIPE = tools/sim/bench.sh poppy $(RUNS)

.PHONY: bench-verilator
bench-verilator:
	tools/sim/bench.sh verilator $(RUNS)

# unit bench of the ring crossing between the power sequencer and the ring bypass
CROSSING_FILES = rtl/jd_sync.sv rtl/jd_top_power_seq.sv rtl/jd_top_ring_bypass.sv tb/jd_ring_crossing_tb.sv
CROSSING_RECIPE = mkdir -p $(BUILD)/bench/crossing && \
	poppy sim --top jd_ring_crossing_tb --timescale 1ns/1ps --cache $(BUILD)/bench/crossing/cache $(CROSSING_FILES) \
	  > $(BUILD)/bench/crossing/crossing.log 2>&1 && tail -n 1 $(BUILD)/bench/crossing/crossing.log | grep -qx 'BENCH PASS' \
	  || { grep -m 5 'ERROR\|FAIL' $(BUILD)/bench/crossing/crossing.log; false; }
