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
stands in `signoff/pending` and in the table below. CI (`bash .ci/run`) takes
about 23 minutes. From a fresh clone of commit ef63e8f it closed with
"28 passed, 0 failed": 23 checks passed outright, and the bench check's
mutation score and four flow-gate items at the top failed as listed in
`signoff/pending`. The layout figures are those of commit b93c6af, which the
later commits leave unchanged.

## Targets and results

Run names refer to `runs/index.rst`, which gives each run's commit and record.

| target | specification | measured | run | status |
|---|---|---|---|---|
| field interval, 16 codes, four stages | at most 8,680 cycles | 5,888 cycles | bench-1 (2c52da0) | met |
| testbench on the RTL | every run passes | 10 of 10 runs; `signoff --only lock,design,bench` PASS at both levels | ci-3 (b93c6af) | met |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, control met | ci-3 (b93c6af) | open |
| core clock 8.0 ns, slow corner, placed | WNS -0.40 ns or better in func4, func2, shift | partition +0.20 / +0.20 / +3.66 ns, top +0.17 / +0.17 / -0.02 ns | ci-3 (b93c6af) | met at placement |
| core clock, routed | slack not negative | partition -0.45 ns extracted, 0 router violations; top -1.90 ns by the router's estimate, 4 router violations | ci-3 (b93c6af) | open |
| ring 20 MHz, shift 25 MHz, uncertainty, port delays | as the specification | in the mode files; early sign-off of both placed levels passes sdc, constrained and exceptions | ci-3 (b93c6af) | constraints written |
| cells | 24,000 a partition and 28,000 in the top, planned | 36,546 a partition, 39,936 in the top (186,000 in all) | synth-1 (5709e42) | planned size corrected |
| die | rectangle at 1.3:1, long side south | 3,586.56 x 2,755.62 um, 1.302 | ci-3 (b93c6af) | met |
| utilization | 63% in the partition, 62% in the top | partition 63.0% at the floorplan (66% placed), top 61.5% at the floorplan (65% placed) | ci-3 (b93c6af) | met |
| plain channels | at most 30 um | 29.76 um across, 26.46 um between rows | ci-3 (b93c6af) | met |
| pins and layers | streams south, ring and power control west; partition to TopMetal1, top to TopMetal2 | held by the floorplan check, 22 and 25 items | ci-3 (b93c6af) | met |
| supplies hooked | every supply pin on its net, each net in one piece | partition clean; top has 84 cells without straps in one channel spot and VDD_SW in two pieces | ci-3 (b93c6af) | open |
| full scan and clock gating | every flop scanned, gates with test enable | every chain flushed at its stitched length (3 x 2,616 + 50 a partition); 31 and 77 clock gates | netsim-1 (a6984ec) | met |
| domain-off four-state simulation | no always-on output or ring read-back unknown, two-stage result equal to the model | model matched and no ring read-back unknown, but sym_last unknown after reset; fixed in e2c4b37, not rerun | netsim-1 (a6984ec) | open |
| equivalence | last netlist equal to the RTL | partition's final netlist proved; no job for the top's final netlist | ci-3 (b93c6af) | open |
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
