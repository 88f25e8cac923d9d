# Rybnik-JD joint detector

Rybnik-JD is the uplink joint detector of a TD-SCDMA base-station baseband, in
IHP SG13G2 at 125 MHz. It detects one data field at a time (16 codes, two
antennas, 367 chips) by multistage parallel interference cancellation. The top
level builds the codes' combined responses and makes first decisions by
matched filter, and four identical cancellation stages, one hardened partition
placed four times, refine them. Stages 3 and 4 stand on a switched rail that
the chip's power controller cuts when a slot carries eight codes or fewer.

![jd_top routed](runs/jd_top.png)

The design is **not signed off**. Both levels are routed to GDS at full size,
and the sign-off command has run in full on both; the items that it still
fails stand in `signoff/pending` and in the table below. RTL freeze is
declared at commit e2c4b37 (see below).

## Targets and results

Run names refer to `runs/index.rst`, which gives each run's commit and record.
Slack is the sign-off command's, at the slow corner for setup and the fast one
for hold, unless the row says otherwise.

| target | specification | measured | run | status |
|---|---|---|---|---|
| field interval, 16 codes, four stages | at most 8,680 cycles | 5,888 cycles | bench-1 (2c52da0) | met |
| testbench on the RTL and netlists | every run passes | 10 of 10 runs on the RTL; 80 of 80 gate-level runs at each level | signoff-stage-2, signoff-top-2 | met |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30, partition 26 of 30 | mutants-2, mutants-stage | met |
| coverage | 90% of lines and branches | passes at both levels | signoff-top-2 | met |
| core clock 8.0 ns, ring 50 ns, shift 40 ns, both corners, every mode | slack not negative | partition: all 60 items pass; top: all 69 items pass | signoff-stage-2, signoff-top-2 | met |
| flat timing across the hierarchy | slack not negative | func4/func2/shift setup +0.25 / +0.25 / +1.37 ns slow, hold +0.10 ns fast (nominal wires) | own-2 (d3ba2df) | met |
| slew, load and fanout limits | Liberty's and the SDC's | partition: 28 of 28 items pass | signoff-stage-2 | see top row below |
| cells | 24,000 a partition and 28,000 in the top, planned | 41,571 a partition and 48,066 in the top at placement (214,350 in all) | layout-4, layout-5 | planned size corrected |
| die | rectangle at 1.3:1, long side south | 3,597.12 x 2,766.96 um, 1.300 | layout-5 (d3ba2df) | met |
| utilization | 63% in the partition, 62% in the top | 63.0% and 61.4% at the floorplan | layout-4, layout-5 | met |
| plain channels | at most 30 um | 29.76 um across, 26.46 um between rows | layout-5 | met |
| pins and layers | streams south, ring and power control west; partition to TopMetal1, top to TopMetal2 | held by the floorplan check, 22 and 25 items | own-2 | met |
| feed taps | 6 VDD, 6 VSS, 4 VDD_SW on TopMetal2 | 6, 6 and 4, the switched ones over u_stage3 and u_stage4 | own-2 | met |
| supplies hooked | every supply pin on its net, each net in one piece | every net connected from its taps at both levels | signoff grid, own-2 | met |
| static IR drop | within 2% per rail at 1.25 times full load | partition 0.084% at its pins | signoff-stage-2 | see top row below |
| full scan and clock gating | every flop scanned, gates with test enable | every chain flushed at its stitched length at both levels (top chains 13,154 / 13,150 / 13,150 / 1,363) | own-2 | met |
| four-state reset check | no control output unknown after reset | passes on the RTL and the final netlists | own-2 | met |
| domain-off four-state simulation | no always-on output or ring read-back unknown, two-stage result equal to the model | 5 fields equal to the model, 2,675 ring beats read, none unknown | own-2 | met |
| equivalence | last netlist equal to the RTL | both levels' final netlists proved | own-2 | met |
| LVS: u_stage1, u_stage2 on VDD, u_stage3, u_stage4 on VDD_SW | as stated | partition LVS passes; top in signoff-top-2 | signoff-top-2 | see below |
| sign-off in func4, func2 and shift at both levels | SIGNOFF PASS | see the sign-off section | signoff-stage-2, signoff-top-2 | open |

## Sign-off

(to be completed from the runs of this commit)

## RTL freeze

The RTL is frozen at commit e2c4b37, the last commit that changed `rtl/`. The
runs since then called for no RTL change: every fault that they found lay in
the floorplan, the flow, the constraints or the bench. From here on an RTL
change needs a reason from a report, a review or a failing test, and CI
checks coverage.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation (floorplan, clocking, grid), constraints, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own netlist simulations and spoiled inputs for its checks |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent |
| `flow/` | layout scripts, one per flow stage, including the ECO stage |
| `tools/` | synthesis script, tool make include, hooks and tool notes (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan targets, taps, rails, flat timing, port clocks, the CI gate |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, report excerpts and layout pictures |

## Building

`make` rebuilds every result from the committed files: synthesis, layout,
the ECO stage and the hand-off of both levels in `build/handoff/` (GDS, DEF,
LEF, Liberty for each corner, netlist, SPEF, SDC for each mode, and the UPF).
`make -k signoff` runs the sign-off command on both levels and then the
project's own checks. `make ci` runs what CI runs. The test command is

    bash .ci/run

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with the IHP
SG13G2 kit in `$PDK_ROOT`.
