# Rybnik-JD joint detector

Rybnik-JD is the uplink joint detector of a TD-SCDMA base-station baseband, in
IHP SG13G2 at 125 MHz. It detects one data field at a time (16 codes, two
antennas, 367 chips) by multistage parallel interference cancellation. The top
level builds the codes' combined responses and makes first decisions by
matched filter, and four identical cancellation stages, one hardened partition
placed four times, refine them. Stages 3 and 4 stand on a switched rail that
the chip's power controller cuts when a slot carries eight codes or fewer.

![jd_top routed](runs/jd_top.png)

Both levels are signed off from one clean run. `make -k signoff` from a
fresh clone of commit 9cd34b8, into an empty build folder (run clean-4),
rebuilt both levels and gave SIGNOFF PASS at both, in all three modes and
with the specification's limits and outline goals: the partition `jd_stage`
(run sof-stage-7, 29 checks) and the top `jd_top` on layout-14 (run
sof-top-15, 30 checks, DRC with the kit's main and extra rules). Every one of
the project's own checks passed in the same run (own-10). At the top, setup
slack is +0.579 ns at the slow corner and hold +0.109 ns at the fast one, the
static IR drop is 0.71% on VSS, 0.39% on VDD and 0.32% on VDD_SW against the
top's 1.0%, and the block draws 289 mW in the workload. Sign-off reads the
kit's cell Liberty, the same files as synthesis and the layout flow; until
commit 95b05ab it read an older copy, under which both levels showed more
slack (`runs/signoff_runs.rst`). Release 1.0 has a section of its own below.

One target is missed: the top's global route is not free of overflow. It
ends with 10 tracks over the router's reduced capacity on 10 gcell edges,
each with free tracks, at TopMetal1 strap columns in the band and at the
partitions' side pins in the central channel (52 tracks on layout-13). The
detailed router and the ECO stage leave no violation. Three attempts and the
cause of what remains are in the layout-14 record of
`runs/signoff_runs.rst`.

Layout-14 keeps layout-13's top, with no top wire through a partition, and
clears the central channel's foot: the tap bypass region no longer covers
stage 1's link pins, and the band's Metal2 reserve ends at the SRAM row under
the partitions. CI (`bash .ci/run`) closed with "28 passed, 0 failed, 0
failed as listed in signoff/pending" from a fresh clone of commit 0076ed7,
with its default eight threads and an empty HOME (run ci-12).

## Targets and results

Run names refer to `runs/index.rst`, which gives each run's commit and record.
Every figure below is from clean-4 at commit 9cd34b8 unless the row names
another run. Slack is the sign-off command's, at the slow corner for setup and
the fast one for hold.

| target | specification | measured | run | status |
|---|---|---|---|---|
| field interval, 16 codes, four stages | at most 8,680 cycles | 5,888 cycles | sof-top-15 (goal) | met |
| outline | die at most 1,815,000 um2 (partition) and 9,960,000 um2 (top) | 1,812,912 and 9,953,087 um2 | sof-stage-7, sof-top-15 (goals) | met |
| testbench on the RTL and netlists | every run passes | bench 14 of 14 items at each level, gate-level simulation 20 of 20 (partition) and 24 of 24 (top); the simulator's 12 runs with the RTL checkers | sof-stage-7, sof-top-15, own-10 | met |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 (control 19 of 20), top 26 of 30 (control 18 of 20) | sof-stage-7, sof-top-15 | met |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.1% and 99.1% | sof-stage-7, sof-top-15 | met |
| clocks 8.0 / 50 / 40 ns, uncertainty 0.25 / 0.05 ns, port delays, slow and fast corners, every mode | slack not negative | partition +0.159 ns setup, +0.083 ns hold; top +0.579 ns setup, +0.109 ns hold, the partitions by their views | sof-stage-7, sof-top-15 | met |
| flat timing across the hierarchy, on sign-off's extraction | slack not negative | +0.158 ns setup at slow, +0.083 ns hold at fast, every mode; within 2 ps of sign-off inside each level (runs/flat_timing.rst) | own-10 | met |
| slew, load and fanout limits | Liberty's and the SDC's | 28 of 28 items at each level, worst SRAM output load 10.2 fF at the top | sof-stage-7, sof-top-15 | met |
| cells | 24,000 a partition and 28,000 in the top, planned | 46,521 placed a partition and 47,899 in the top (about 234,000 in all) | layout-13 | planned size corrected |
| die | rectangle at 1.3:1, long side south | 3,597.12 x 2,766.96 um, 1.300 | layout-10 (dcf740f) | met |
| utilization | 63% in the partition, 62% in the top | 63.0% and 61.4% at the floorplan; placed, 65.8% in the partition (within the check's 67%) and 62.1% in the top | layout-4, layout-10, own-10 | met |
| plain channels | at most 30 um | 29.76 um across, 26.46 um between rows | layout-10 | met |
| global route of the top | no overflow (design review DR8) | 10 tracks over on 10 edges, each with free tracks; the router leaves no violation | layout-14 | missed, listed |
| pins and layers | streams south, ring and power control west; partition to TopMetal1, top to TopMetal2 | held by the floorplan check, 22 and 25 items | own-10 | met |
| feed taps | 6 VDD, 6 VSS, 4 VDD_SW on TopMetal2 | 6, 6 and 4, the switched ones over u_stage3 and u_stage4 | own-10 | met |
| supplies hooked | every supply pin on its net, each net in one piece | grid check passes at both levels; every rail one piece from its taps | sof-stage-7, sof-top-15, own-10 | met |
| static IR drop | within 2% per rail at 1.25 times full load (1.0% top, 0.6% partition at the workload) | partition 0.090%; top VSS 0.71%, VDD 0.39%, VDD_SW 0.32% | sof-stage-7, sof-top-15 | met |
| full scan and clock gating | every flop scanned, gates with test enable | every chain flushed at its stitched length at both levels (top chains 13,154 / 13,150 / 13,150 / 1,363) | own-10 | met |
| four-state reset check | no control output unknown after reset | 10 control outputs known, RTL and final netlists | own-10 | met |
| domain-off four-state simulation | no always-on output or ring read-back unknown, two-stage result equal to the model | 5 fields equal to the model, 2,675 ring beats read, none unknown, 9 outputs known in 36,068 cycles | own-10 | met |
| equivalence | last netlist equal to the RTL | sign-off's equiv passes at both levels | sof-stage-7, sof-top-15 | met |
| LVS: u_stage1, u_stage2 on VDD, u_stage3, u_stage4 on VDD_SW | as stated | top LVS passes against a reference netlist with those connections; the rail check finds them so in the top's GDS | sof-top-15, own-10 | met |
| DRC by the kit's decks, no waiver | no marker | main and extra rules at both levels, no marker | sof-stage-7, sof-top-15 | met |
| sign-off in func4, func2 and shift at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels | sof-stage-7, sof-top-15 | met |

## Sign-off

Both levels are built by `make` from a clean checkout and judged by the
sign-off command (`signoff run signoff/NAME.toml --record`). clean-4 is the
run of record. The runs before it were made on earlier layouts or on the
platform's older cell Liberty, and their figures are superseded.

| level | run | layout | verdict | open items |
|---|---|---|---|---|
| jd_stage | sof-stage-3, sof-stage-4 | layout-4, layout-9 | SIGNOFF PASS, 28 checks | superseded |
| jd_top | sof-top-4, sof-top-6 | layout-8, layout-10 | stopped or failed (scan joins, IR on VSS) | fixed in layout-9 to layout-12 |
| jd_top | sof-top-7, sof-top-8, sof-top-10 | layout-12 | partial, stopped, PASS without the extra DRC rules | superseded |
| both | clean-1, clean-2 | layout-12 | SIGNOFF PASS at both levels from `make -k signoff` | superseded |
| jd_top | sof-top-13 | layout-13 | stopped: no passing partition run newer than its files | partition signed off again first |
| both | sof-stage-6, sof-top-14 | layout-9, layout-13 | SIGNOFF PASS, run step by step | superseded |
| jd_top | views-1 | layout-14 with views from scaled wires | timing failed min_period by 15 ps | views reverted |
| both | clean-3 | layout-14 | stopped after the partition's 26th check | sign-off switched to the kit's Liberty |
| both | clean-4 (sof-stage-7, sof-top-15, own-10) | layout-9, layout-14 | SIGNOFF PASS at both levels, own checks pass | global route overflow, listed |
| both | rel-stage-1, rel-top-1 | layout-9, layout-14, at commit 822075e | SIGNOFF PASS with `--release`, 30 and 31 checks | none |
| both | rel-stage-2, rel-top-2 | release 1.0, commit 0076ed7 | SIGNOFF PASS with `--release`, 30 and 31 checks | global route overflow, listed |

The project's own checks (`make -k signoff` runs them beside the command,
and flat timing and the timing-view check after it) cover the floorplan and
scan targets, feed taps, the partitions' rails from the GDS, clock arrival at
port registers, the simulator's bench with the RTL checkers, flat timing at
both corners in every mode on sign-off's extraction, the partition's timing
views against flat timing, scan shift through every chain, the four-state
reset check and the domain-off run. Each of them is also seen to refuse a
spoiled input (its `-bad` target).

## Release 1.0

Release 1.0 is commit 0076ed7, the first to hold the integration notes and
the records of clean-4. It contains both levels as layout-14 (the
partition's layout-9 placed four times), built by `make` from the committed
files, and nothing that make reads has changed since clean-4's commit
9cd34b8 (`git diff --stat 9cd34b8 0076ed7` lists only `README.md`, `doc/`
and `runs/`, where clean-4 recorded `runs/signoff.csv`).

Signed off: both levels by clean-4, `make -k signoff` from a clean clone
(sof-stage-7 and sof-top-15, SIGNOFF PASS, every own check passing), and by
the release runs `signoff run --release` on commit 0076ed7, rel-stage-2
(SIGNOFF PASS, 30 checks) and rel-top-2 (SIGNOFF PASS, 31 checks), both with
their figures within 2% of clean-4's. The same runs on the commit before,
822075e (rel-stage-1, rel-top-1), passed as well. At a block of over 10,000
cells `--release` leaves out the kit's extra DRC rules; the full runs of
clean-4 ran them at both levels with no marker. CI from a fresh clone of
0076ed7 closed with "28 passed, 0 failed, 0 failed as listed in
signoff/pending" (ci-12). The evidence for the requirements' own checks,
the top's LVS with the partitions on their rails, the rail check on the GDS
and the domain-off simulation, is in `runs/release.rst`.

Not signed off, or standing as a listed miss:

- the top's global route ends with 10 tracks over the router's reduced
  capacity (design review DR8), with no violation after detailed routing;
- the partition's placed utilization is 65.8% against its 63% (inside the
  floorplan check's allowance);
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built;
- the partition's timing views come from the nominal wires, so the top's
  sign-off sees their clock-to-output up to 0.12 ns short at slow without
  derate; flat timing on sign-off's wires covers those paths and passes.

`make handoff` (part of `make`) writes the hand-off set into
`build/handoff/` with `MANIFEST.tsv`, which gives each file's level, corner
or mode, flow stage and SHA-256:

| view | files | made by |
|---|---|---|
| GDS | `jd_top.gds`, `jd_stage.gds` | final database and GDS merge (`flow/final.tcl`, `flow/gds.py`) |
| DEF and netlist | `LEVEL.def`, `LEVEL.v` | final database (`flow/final.tcl`) |
| abstract | `jd_stage.lef` (and `jd_top.lef`) | `flow/abstract.tcl` |
| timing model | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | `flow/timing_model.tcl`, one corner a session |
| SPEF | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | final extraction with sign-off's capacitance factor (1.12, 1.0, 0.88) |
| SDC | `jd_top_func4.sdc`, `_func2.sdc`, `_shift.sdc`, `jd_stage_func.sdc`, `_shift.sdc` | `flow/write_sdc.tcl` on the routed database |
| UPF | `jd_top.upf` | `upf/jd_top.upf` |

The integration notes (`doc/integration.rst`) give the pins, taps, clocks,
resets, power handshake, scan, ring and the use of the partition's views.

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
| `scripts/` | the project's own checks: floorplan and scan targets, taps, rails, flat timing, the partition's timing views, port clocks, the CI gate; the hand-off manifest |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, report excerpts and layout pictures |

## Building

`make` rebuilds every result from the committed files: synthesis, layout,
the ECO stage and the hand-off of both levels in `build/handoff/` (GDS, DEF,
LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, the UPF
and `MANIFEST.tsv`).
`make -k signoff` runs the sign-off command on both levels and then the
project's own checks. `make ci` runs what CI runs. The test command is

    bash .ci/run

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with the IHP
SG13G2 kit in `$PDK_ROOT`.
