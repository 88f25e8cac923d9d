# Bench runs: "make bench" runs every plusargs entry of design.json in poppy,
# in four states, and "make bench-verilator" runs them as the sign-off command
# builds them. Either takes RUNS='"+test=power +seed=4"' for a subset.
RUNS ?=

BENCH_RECIPE = tools/sim/bench.sh poppy $(RUNS)

.PHONY: bench-verilator
bench-verilator:
	tools/sim/bench.sh verilator $(RUNS)
