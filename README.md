# Rybnik-JD joint detector

Rybnik-JD is the uplink joint detector of a TD-SCDMA base-station baseband, in
IHP SG13G2 at 125 MHz. It detects one data field at a time (16 codes, two
antennas, 367 chips) by multistage parallel interference cancellation. The top
level builds the codes' combined responses and makes first decisions by
matched filter, and four identical cancellation stages, one hardened partition
placed four times, refine them. Stages 3 and 4 stand on a switched rail that
the chip's power controller cuts when a slot carries eight codes or fewer.

![jd_top placed](runs/jd_top_placed.png)

The design is **not signed off**. Both levels are placed at full size on a
designed floorplan and routed by the flow, and the testbench passes on the
RTL. The sign-off command has not yet run on a routed layout. Every open item
stands in `signoff/pending` and in the table below.

## Targets and results

Run names refer to `runs/index.rst`, which gives each run's commit and record.

| target | specification | measured | run | status |
|---|---|---|---|---|
| field interval, 16 codes, four stages | at most 8,680 cycles | 5,888 cycles | bench-1 (2c52da0) | met |
| testbench on the RTL | every run passes | 10 of 10 runs, `signoff --only lock,design,bench` PASS at both levels | bench-1 (2c52da0) | met |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, control passed | mutants-1 (f869a34) | open |
| core clock, slow corner, placed | 8.0 ns, WNS -0.40 ns or better at placement | partition -0.04 ns, top -0.16 ns in func4 and func2; shift +2.42 / +0.37 ns | placed-1 (9802d24) | met at placement |
| core clock, routed and extracted | slack not negative | partition -0.41 ns, top not routed on this RTL | placed-1 (9802d24) | open |
| ring 20 MHz, shift 25 MHz, uncertainty 0.25 / 0.05 ns, port delays | as the specification | in the mode files; early check of the placed partition passes sdc, constrained and exceptions | early-1 (83d28c3) | constraints written |
| cells | 24,000 a partition and 28,000 in the top, planned | 36,546 a partition, 39,936 in the top (185,000 in all) | synth-1 (5709e42) | planned size corrected |
| die | rectangle at 1.3:1, long side south | 3,619.20 x 2,782.08 um, 1.301 | placed-1 (9802d24) | met |
| utilization | 63% in the partition, 62% in the top | partition 63.0% at the floorplan, top 50.8% placed | placed-1 (9802d24) | top open |
| plain channels | at most 30 um | 29.76 um across, 26.46 um between rows | layout-1 (f4108a9) | met |
| pins | streams south, ring and power control west | held by the floorplan check | placed-1 (9802d24) | met |
| routing layers | partition to TopMetal1, top to TopMetal2 | held by the floorplan check | placed-1 (9802d24) | met |
| full scan and clock gating | every flop scanned, gates with test enable | 3 x 2,616 + 50 flops in a partition, 3 x 13,104 + 1,363 at the top, every chain flushed; 31 and 77 clock gates | netsim-1 | met |
| domain-off four-state simulation | no always-on output or ring read-back unknown, two-stage result equal to the model | model matched, but sym_last unknown after reset (fixed in the RTL since, not rerun) | netsim-1 | open |
| static IR drop | within 2% per rail at 1.25 times full load | not run | | open |
| LVS: u_stage1, u_stage2 on VDD, u_stage3, u_stage4 on VDD_SW | as stated | not run | | open |
| sign-off in func4, func2 and shift at both levels | SIGNOFF PASS | not run on a routed layout | | open |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation (floorplan, clocking, grid), constraints, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own netlist simulations and spoiled inputs for its checks |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent |
| `flow/` | layout scripts, one per flow stage |
| `tools/` | synthesis script, tool make include and tool notes (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan targets, placed timing by mode, the CI gate |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, report excerpts and layout pictures |

## Building

`make` rebuilds every result from the committed files: synthesis, layout and
hand-off views of both levels. `make ci` runs what CI runs, and
`make signoff` runs the sign-off command on both levels. The test command is

    bash .ci/run

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with the IHP
SG13G2 kit in `$PDK_ROOT`.
