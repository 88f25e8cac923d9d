# Rybnik-JD joint detector

Rybnik-JD is the uplink joint detector of a TD-SCDMA base-station baseband, in
IHP SG13G2 at 125 MHz. It detects one data field at a time (16 codes, two
antennas, 367 chips) by multistage parallel interference cancellation. The top
level builds the codes' combined responses and makes first decisions by
matched filter, and four identical cancellation stages, one hardened partition
placed four times, refine them. Stages 3 and 4 stand on a switched rail that
the chip's power controller cuts when a slot carries eight codes or fewer.

![jd_top routed](runs/jd_top.png)

## Release 1.5

Release 1.5 is commit 8cc31bb. It adds a test that fixes when the power
sequencer reads pwr_off_req after a core reset, and states that edge in the
interface. The RTL, the constraints and the layout scripts are those of
release 1.4, and the layout and every sign-off figure came out the same.
Release 1.4 stays buildable from commit d422fa7.

What changed from release 1.4, and why (`runs/power_request.rst` gives the
case, the test and the runs):

- The sequencer's settle count could run backwards, so that the sequencer
  read the request ten cycles later, and every run of the top's bench still
  passed. The interface now says that the sequencer takes pwr_off_req as
  registered at the sixth rising edge of clk after rst_n rises, that a later
  request waits for the power-up that the reset started, and that a detach
  request is reported without a gap while stages 3 and 4 are out of the
  ring.
- The top's `core_reset` run stalls a power-up on a ring with no gap, resets
  the core and raises pwr_off_req just before and just after that edge.
  Before it, pwr_off_ack must rise within the power-down's figures; after
  it, pwr_off_ack must stay low until the ring leaves a gap. The settle
  count run backwards, or ending one cycle early or late, fails the run in
  both simulators.

Signed off: neither level gives SIGNOFF PASS, because of the partition's
listed cell area goal, as in release 1.4. clean-13, `make -k -j2 signoff`
from a fresh clone of commit 8cc31bb into an empty build folder, ended with
exit status 0 after 2:34:27: the partition SIGNOFF OPEN on that goal alone
(sof-stage-19, 28 checks passed), the top SIGNOFF OPEN on its levels check
alone (sof-top-26, 29 checks passed), both with the kit's extra DRC rules,
and every own check passed (own-19). The release runs (`--release`) in
clean-13's clone, built by `make`, failed on the rows of `tb/pending` alone:
rel-stage-8 on the cell area goal (29 passed) and rel-top-7 on levels (30
passed), each with its record check 16 of 16. CI from a fresh clone of
8cc31bb with an empty HOME closed with "29 passed, 0 failed, 0 failed as
listed in signoff/pending" (ci-19).

Not signed off, or standing as a listed miss:

- the partition's cell area, 825,640 um2 against 823,000, and the top's
  levels check that follows from it, stand in `tb/pending` as in release
  1.4; its placed utilization is 64.4% against 63.0%;
- the top's mutant survivors include u_snapshot.load inverted, which loads
  the copy on every cycle but the acknowledge's; the hold register does not
  change while the builder reads the settings, since the next header waits
  for the builder, so the field's settings are the same; and
  u_power_seq.attach_request inverted, which the crossing bench catches and
  sign-off's bench cannot see;
- the snapshot mend's two terms (the ring node refuses to copy while the
  core's reset is not yet seen released, and the snapshot unit waits for
  that report) each close the case alone at 125 and 20 MHz, so neither bench
  fails when one of them is taken out;
- the partition's status handshake failed no case on release 1.3's RTL at
  these clocks; it is mended for the cause, which the bench shows with the
  ring synchronizer bypassed;
- the top bench's twelve runs take longer together than the 40 s that the
  sign-off command asks for: 76 s in clean-13, and 87 and 91 s in two runs
  of its bench alone on an idle machine, where release 1.4's bench took
  94 s; its bench check passes;
- hold at the top stays met with less margin than in release 1.1: +0.087 ns
  against +0.122 ns;
- at a block of over 10,000 cells `--release` leaves out the kit's extra DRC
  rules; clean-13 ran them at both levels with no marker;
- the rtl check's equivalence rests on 20,000 random cycles for 860 of
  24,940 compare points in the partition and 307 of 11,703 at the top, not a full
  proof;
- the builder's tap line stays without a gate of its own, for a cause not
  found (`runs/power_area.rst`);
- commit c5110ea's message says that joined falls four ring cycles after the
  reset on the old RTL; it falls at the second ring_clk edge after the edge
  between the two arrivals, as `runs/ring_crossing.rst` gives;
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built.


## Release 1.4

Release 1.4 is commit d422fa7. It mends two crossings that could take an
answer given to an earlier request, and corrects the interface's count of
the ring_clk edges to the settings copy. Its design files are those of
commit 473a13c, and d422fa7 adds the figures that clean-12 wrote from a clean
clone of 473a13c, which make does not read. Release 1.3 stays buildable from
commit b4c4c3f.

What changed from release 1.3, and why (`runs/reset_handshakes.rst` gives
the cases, the tests and the runs):

- A core reset just after the ring domain sampled a settings snapshot
  request let the ring node finish that request after the reset, and the
  next field loaded its copy. The top's status copy and the partition's
  status copy, whose requesting side is the ring side, left reset the same
  way. Each answering side now holds a two-flop chain that the requesting
  side's reset clears, takes no copy and holds its acknowledge low while the
  chain is low, and the requesting side raises no request until it sees the
  chain high. After a core reset the next estimate header is taken about two
  ring_clk cycles after the release.
- The power sequencer took a low ring_release as the end of a power-down's
  bypass, so after a ring reset alone during the drain, or a core reset that
  cut an attach, the ring resets of stages 3 and 4 could be released with
  pwr_off_req and pwr_off_ack high. The power-down now ends on the ring
  bypass's report that it is bypassed with the detach request seen, and the
  detach request rises only once that report is seen low. The power-down
  therefore waits while ring_rst_n is held low.
- The top's `snapshot_reset` run cuts a sampled snapshot request with core
  resets and checks the next field against its own copy, and the crossing
  unit bench (`make crossing`) sweeps both power-down cases and the three
  handshakes. Both fail on release 1.3's RTL and pass now.
- The interface counts the settings copy's ring_clk edges from the clk edge
  that raises the request (the second after the header's acceptance), since
  one request in six saw the copy one edge later than the old wording gave.

| figure | goal | release 1.3 (clean-9) | release 1.4 (clean-12) |
|---|---|---|---|
| partition cell area | at most 823,000 um2 | 826,294 um2 | 825,640 um2 |
| partition power, workload | at most 55.0 mW | 45.00 mW | 45.05 mW |
| top power, workload, partitions included | at most 260.0 mW | 217.68 mW | 217.57 mW |
| partition setup / hold slack | setup at least 0.40 ns | +0.511 / +0.114 ns | +0.543 / +0.099 ns |
| top setup / hold slack | setup at least 0.40 ns | +0.898 / +0.091 ns | +0.767 / +0.087 ns |
| flat setup slack, slow, every mode | at least 0.40 ns | +0.751 ns | +0.762 ns |
| top placed utilization | at most 62% | 60.7% | 60.6% |
| global route of the top (edges, tracks over) | no worse than 10 tracks | 53, 62 | 3, 3 |
| a core reset that cuts a sampled snapshot request | the next field takes its own copy | (not tested) | passes; fails on release 1.3's RTL |
| ring resets of stages 3 and 4 while pwr_off_req and pwr_off_ack are high | never released | released for up to 130.7 ns in 36 of 202 swept cases (crossing-2, on release 1.3's RTL) | never, in all 202 cases |

Signed off: neither level gives SIGNOFF PASS, because of the partition's
listed cell area goal, as in release 1.3. clean-12, `make -k -j2 signoff`
from a fresh clone of commit 473a13c into an empty build folder, ended with
exit status 0 after 1:13:36: the partition SIGNOFF OPEN on that goal alone
(sof-stage-18, 28 checks passed), the top SIGNOFF OPEN on its levels check
alone (sof-top-25, 29 checks passed, crossings 16 of 16), both with the
kit's extra DRC rules, and every own check passed (own-18), the timing views
bounding flat timing at every corner. Two earlier clean runs on this
release's way failed and are superseded (clean-10 on the partition's timing
views, clean-11 on the top's crossings and port skew; see
`runs/reset_handshakes.rst`). CI from a fresh clone of 473a13c with an empty
HOME closed with "29 passed, 0 failed, 0 failed as listed in
signoff/pending" (ci-18). The release runs (`--release`) were not run on
this release.

Not signed off, or standing as a listed miss:

- the partition's cell area, 825,640 um2 against 823,000, and the top's
  levels check that follows from it, stand in `tb/pending` as in release
  1.3; its placed utilization is 64.4% against 63.0%;
- the top's mutant survivors include u_snapshot.load inverted, which loads
  the copy on every cycle but the acknowledge's; the hold register does not
  change while the builder reads the settings, since the next header waits
  for the builder, so the field's settings are the same; and
  u_power_seq.attach_request inverted, which the crossing bench catches and
  sign-off's bench cannot see;
- the snapshot mend's two terms (the ring node refuses to copy while the
  core's reset is not yet seen released, and the snapshot unit waits for
  that report) each close the case alone at 125 and 20 MHz, so neither bench
  fails when one of them is taken out;
- the partition's status handshake failed no case on release 1.3's RTL at
  these clocks; it is mended for the cause, which the bench shows with the
  ring synchronizer bypassed;
- the top bench's twelve runs took 44.7 s together in Verilator on a loaded
  machine, against the 40 s that the sign-off command asks for; its bench
  check passed;
- hold at the top stays met with less margin than in release 1.1: +0.087 ns
  against +0.122 ns;
- at a block of over 10,000 cells `--release` leaves out the kit's extra DRC
  rules; clean-12 ran them at both levels with no marker;
- the rtl check's equivalence rests on 20,000 random cycles for 860 of
  24,940 compare points in the partition and 307 of 11,703 at the top, not a full
  proof;
- the builder's tap line stays without a gate of its own, for a cause not
  found (`runs/power_area.rst`);
- commit c5110ea's message says that joined falls four ring cycles after the
  reset on the old RTL; it falls at the second ring_clk edge after the edge
  between the two arrivals, as `runs/ring_crossing.rst` gives;
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built.

## Release 1.3

Release 1.3 is commit b4c4c3f. It mends the clock-domain crossing by which a
core reset alone could cut powered stages 3 and 4 out of the settings ring,
and corrects and completes the documents. Its design files are those of
commit c5110ea. Commit 6ce694b changes only documents, and b4c4c3f adds the
figures that clean-9 wrote from a clean clone of 6ce694b, which make does not
read. The commits after b4c4c3f change only documents and run records.
Release 1.2 stays buildable from commit 3d5fb8f.

What changed from release 1.2, and why (`runs/ring_crossing.rst` gives the
case, the test and the runs):

- The power sequencer sent join_request and core_ready to the ring bypass
  through two synchronizers, and the bypass decided on the pair. A core
  reset clears both, and a ring_clk edge between their two arrivals saw the
  request low with core-ready still high, so the bypass detached powered
  stages 3 and 4 and cleared their ring registers. The sequencer now drives
  an attach and a detach request, each a register that resets to 0 and
  crosses through its own synchronizer, and every move of the bypass rests
  on one of them. With both low the bypass stays as it is. The other
  crossings of both levels were read for the same pattern and needed no
  change.
- `tb/jd_ring_crossing_tb.sv` (`make crossing`, run by CI and by
  `make signoff`) tests the crossing alone with a delay on each request
  path. It fails on release 1.2's RTL when core-ready's clear is the late
  one, and passes now.
- The documents say when the ring's first beat may follow a ring reset (no
  earlier than the fourth ring_clk edge), list the UPF's four isolation
  strategies and the present die, and close nine gaps in the interface,
  specification and integration notes, among them the length of a
  power-down and a power-up in cycles of each clock.

| figure | goal | release 1.2 (clean-8) | release 1.3 (clean-9) |
|---|---|---|---|
| partition cell area | at most 823,000 um2 | 826,294 um2 | 826,294 um2, the same layout |
| partition power, workload | at most 55.0 mW | 45.00 mW | 45.00 mW |
| top power, workload, partitions included | at most 260.0 mW | 217.19 mW | 217.68 mW |
| top setup / hold slack | setup at least 0.40 ns | +0.860 / +0.090 ns | +0.898 / +0.091 ns |
| flat setup slack, slow, every mode | at least 0.40 ns | +0.751 ns | +0.751 ns |
| top placed utilization | at most 62% | 60.5% | 60.7% |
| top cell area, wire length | - | 971,887 um2, 3.06 m | 968,171 um2, 3.24 m |
| global route of the top (edges, tracks over) | no worse than 10 tracks | 3, 3 | 53, 62 |
| a core reset alone, ring idle and joined, clears skewed across a ring_clk edge | the ring stays joined | detaches for core-ready late by 0.2, 1.0 and 8.0 ns (crossing-1, on release 1.2's RTL) | stays joined in all 8 cases (crossing-1, own-15) |

Signed off: neither level gives SIGNOFF PASS, because of the partition's
listed cell area goal, as in release 1.2. clean-9, `make -k -j2 signoff`
from a fresh clone of commit 6ce694b into an empty build folder, ended with
exit status 0 after 1:15:36: the partition SIGNOFF OPEN on that goal alone
(sof-stage-15, 28 checks passed), the top SIGNOFF OPEN on its levels check
alone (sof-top-22, 29 checks passed, the new crossing entry among them), both
with the kit's extra DRC rules, and every own check passed (own-15).
Every other goal is met at both levels. The release runs on commit b4c4c3f,
in clean-9's clone built by `make`, fail on those rows alone, as `--release`
allows nothing open, with every recorded figure within 2% (rel-stage-7,
rel-top-6; `runs/release.rst`). CI from a fresh clone of b4c4c3f with an
empty HOME closed with "29 passed, 0 failed, 0 failed as listed in
signoff/pending" (ci-17), the crossing bench among them.

Not signed off, or standing as a listed miss:

- the partition's cell area, 826,294 um2 against 823,000, and the top's
  levels check that follows from it, stand in `tb/pending` as in release
  1.2; its placed utilization is 64.5% against 63.0%;
- the top's global route ends 62 tracks over the router's reduced capacity
  on 53 edges, at most 3 on any edge (release 1.2: 3 on 3). The placer put
  the matched filter over the input tier this time, and its cells in the
  tier's pin rows crowd the only exit at the `smp_` pins. The detailed router
  leaves no violation. Three ideas in five runs did not bring it back to 10
  (best 35 tracks, by chance); the cause lies in the frozen floorplan
  (`runs/ring_crossing.rst`);
- the top's mutant 105 (the attach request's register output inverted)
  survives sign-off's bench, since nothing of it reaches jd_top's ports; the
  crossing bench catches it (75 errors), but sign-off's mutants check does
  not run that bench. 26 of 30 are caught at the top (control 17 of 20) and
  27 of 30 in the partition;
- hold at the top stays met with less margin than in release 1.1: +0.091 ns
  against +0.122 ns;
- at a block of over 10,000 cells `--release` leaves out the kit's extra DRC
  rules; clean-9 ran them at both levels with no marker;
- the rtl check's equivalence of the partition rests on 20,000 random cycles
  for 857 of 24,928 compare points, not a full proof;
- the builder's tap line stays without a gate of its own, for a cause not
  found (`runs/power_area.rst`);
- commit c5110ea's message says that joined falls four ring cycles after the
  reset on the old RTL; it falls at the second ring_clk edge after the edge
  between the two arrivals, as `runs/ring_crossing.rst` gives;
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built.

## Release 1.2

Release 1.2 is commit 3d5fb8f. It recovers area and power in the partition and
the top at the same outline, field interval and setup margin. Its design
files are those of commit 5d3a0f4. The two commits after it add the tool
notes and the figures that clean-8 wrote from a clean clone of 5d3a0f4, and
make reads neither. Release 1.1 stays buildable from commit 261875d.

What changed from release 1.1, and why (`runs/power_area.rst` gives the
tables that each change attacks):

- Registers spent 30.2 mW of the partition's 61.4 mW, most of it clocking
  registers that held their value. The code accumulator's ring of 16 sums
  (7.1 mW) turned on every step; each code's sum now lives in the ring of
  its residue mod 4, which turns only on its own codes, and the decision
  ring likewise. Registers that load on an enable stand behind a
  `jd_clock_gate` (test enable on scan_en) in place of a hold multiplexer,
  at both levels, and each SRAM wrapper captures read data only after a
  read. The partition now has 64 gates over 91.3% of its registers.
- 2,150 of the partition's 2,380 hold cells sat on scan hops between flops
  behind different clock gates. The chains now keep each gate's flops
  together. The repair on extracted wires mends only failing hold ends (it
  had padded 1,146 cells for 55 of them), and allows for sign-off's corner
  factors, which its own nominal extraction leaves out.
- The partition's clock tree fills its leaves (clusters up to 100 um at
  120 ps), and each SRAM's self-test inputs and write mask share one tie per
  8 pins in place of one a pin.
- Both floorplans had sized their cores from the synthesized area, so the
  recovered area would have shrunk the outline; the outlines now stay as
  frozen with the RTL. The top places at a density of 0.64, which keeps its
  band's global-route overflow at or under release 1.1's.

| figure | goal | release 1.1 (base-1, sof-top-20) | release 1.2 (clean-8) |
|---|---|---|---|
| partition cell area | at most 823,000 um2 | 859,253 um2 | 826,294 um2 |
| partition placed utilization | 63.0% | 65.8% | 64.5% |
| partition power, workload | at most 55.0 mW | 61.45 mW | 45.00 mW |
| top power, workload, partitions included | at most 260.0 mW | 289.04 mW | 217.19 mW |
| partition setup / hold slack | setup at least 0.40 ns | +0.486 / +0.088 ns | +0.511 / +0.114 ns |
| top setup / hold slack | setup at least 0.40 ns | +0.869 / +0.122 ns | +0.860 / +0.090 ns |
| flat setup slack, slow, every mode | at least 0.40 ns | +0.545 ns | +0.751 ns |
| top placed utilization | at most 62% | 62.0% | 60.5% |
| global route, partition / top (edges, tracks over) | top no worse than 10 tracks | 156, 185 / 10, 10 | 3, 3 / 3, 3 |
| top cell area | - | 1,001,875 um2 | 971,887 um2 |

Signed off: neither level gives SIGNOFF PASS, because of one listed goal. clean-8, `make -k -j2 signoff`
from a fresh clone of commit 5d3a0f4 into an empty build folder, ended with
exit status 0 after 1:37:18: the partition SIGNOFF OPEN on its cell area
goal alone (sof-stage-14, 28 checks passed, the kit's extra DRC rules
included), the top SIGNOFF OPEN on its levels check alone, which is open
while the partition is (sof-top-21, 29 checks passed, extra DRC rules
included), and every own check passed (own-14). Every other goal is met at
both levels. The release runs on commit 3d5fb8f, in a fresh clone built by
`make`, fail on those rows alone, as `--release` allows nothing open
(rel-stage-6, rel-top-5; `runs/release.rst`). CI from a fresh clone of
5d3a0f4 closed with "28 passed, 0 failed, 0 failed as listed in
signoff/pending" (ci-16).

Not signed off, or standing as a listed miss:

- the partition's cell area, 826,294 um2 against the goal of 823,000 after
  the attempts recorded in `runs/power_area.rst`, stands in `tb/pending`
  with the top's levels check, which is open while the partition is. The
  7,900 scan flops alone take 501,700 um2; the flow adds 176,978 um2 after
  synthesis, of which 114,670 um2 is the scan flops' own growth;
- the partition's placed utilization is 64.5% against 63.0% (inside the
  floorplan check's allowance), for the same reason;
- hold stays met, but at the top with less margin: +0.090 ns against
  +0.122 ns in release 1.1 (the partition's rose from +0.088 to +0.114 ns);
- the top's global route ends 3 tracks over the router's reduced capacity
  on 3 edges (release 1.1: 10 on 10), with no violation after detailed
  routing; the design review asked for none;
- at a block of over 10,000 cells `--release` leaves out the kit's extra DRC
  rules; clean-8 ran them at both levels with no marker;
- the rtl check's equivalence of the partition rests on 20,000 random cycles
  for 857 of 24,928 compare points (release 1.1: 635), not a full proof;
- three mutants survive in the partition (27 of 30 caught) and four at the
  top (26 of 30); the testbench is locked as released, so no test was added;
- the builder's tap line stays without a gate of its own: with one, the
  first field after reset differed from the model from one random start
  state in three, for a cause not found (`runs/power_area.rst`);
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built.

## Targets and results

Run names refer to `runs/index.rst`, which gives each run's commit and record.
Every figure below is from clean-13 on commit 8cc31bb (sof-stage-19, sof-top-26
and own-19) unless the row names another run. Slack is the sign-off
command's, at the slow corner for setup and the fast one for hold.

| target | specification | measured | run | status |
|---|---|---|---|---|
| field interval, 16 codes, four stages | at most 8,680 cycles | 5,888 cycles | sof-top-26 (goal) | met |
| outline | die at most 1,815,000 um2 (partition) and 9,960,000 um2 (top) | 1,812,912 and 9,953,087 um2, as frozen | sof-stage-19, sof-top-26 (goals) | met |
| setup margin (release 1.1) | at least 0.40 ns at every mode and corner | partition +0.543 ns, top +0.767 ns | sof-stage-19, sof-top-26 (goals) | met |
| partition cell area (release 1.2) | at most 823,000 um2 | 825,640 um2 (release 1.1: 859,253) | sof-stage-19 (goal) | missed by 0.3%, listed in `tb/pending` |
| workload power (release 1.2) | partition at most 55.0 mW, top at most 260.0 mW | partition 45.05 mW, top 217.57 mW with the partitions (release 1.1: 61.45 and 289.04) | sof-stage-19, sof-top-26 (goals) | met |
| testbench on the RTL and netlists | every run passes | bench 14 of 14 items (partition) and 16 of 16 (top); gate-level simulation 20 of 20 (partition) and 24 of 24 (top); the simulator's 12 runs with the RTL checkers | sof-stage-19, sof-top-26, own-19 | met |
| a reset of one domain alone (interface, Resets) | a core reset alone never cuts the ring through powered stages | the ring crossing's unit bench: the ring stays joined through a core reset with the two requests' clears skewed by 0 to 8 ns across a ring_clk edge, in either order, and through power cycles with either path up to 8.0 ns late; 19 checks (fails on release 1.2's RTL) | crossing-1, own-19 | met |
| a request and acknowledge whose requesting side is reset alone (interface, Resets and Settings snapshot) | no acknowledge taken for a request that the other domain sampled before the reset | snapshot_reset: the next field takes its own copy after core resets that cut a sampled request; the crossing bench: 364, 316 and 276 swept resets of the snapshot, top status and partition status handshakes with no copy from a stale capture (fails on release 1.3's RTL) | crossing-2, sof-top-26, own-19 | met |
| the power request after a core reset (interface, Resets) | taken as registered at the sixth clk edge after rst_n rises; a later request waits for the power-up | core_reset: with the ring saturated, a request registered at that edge gives pwr_off_ack within the power-down's figures, and one registered an edge later leaves it low for 100 ring_clk cycles; three changes of the settle count each fail the run | request-1, sof-top-26, own-19 | met |
| power-down after a reset of one domain (interface, Power control) | ring resets of stages 3 and 4 held from the rise of pwr_off_ack until pwr_off_req falls | 202 swept ring and core resets during a power-down's drain and a power-up, none released (36 released on release 1.3's RTL) | crossing-2, own-19 | met |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 (control 20 of 20), top 26 of 30 (control 18 of 20) | sof-stage-19, sof-top-26 | met, survivors listed |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.3% and 99.1% | sof-stage-19, sof-top-26 | met |
| clocks 8.0 / 50 / 40 ns, uncertainty 0.25 / 0.05 ns, port delays, slow and fast corners, every mode | slack not negative | partition +0.543 ns setup, +0.099 ns hold; top +0.767 ns setup, +0.087 ns hold, the partitions by their views | sof-stage-19, sof-top-26 | met |
| flat timing across the hierarchy, on sign-off's extraction | slack not negative, and 0.40 ns of setup at slow | +0.762 ns setup at slow, +0.087 ns hold at fast, every mode (runs/worst_paths.rst gives each level's worst paths in release 1.2) | own-19 | met |
| partition timing views | bound flat timing within 10 ps at every corner | 4,852 arcs at each corner, none beyond the bound at slow, typ or fast | own-19 | met |
| slew, load and fanout limits | Liberty's and the SDC's | 28 of 28 items at each level | sof-stage-19, sof-top-26 | met |
| cells | 24,000 a partition and 28,000 in the top, planned | about 42,000 placed a partition and 49,500 in the top (release 1.3's count; not read again) | sof-stage-15, sof-top-22 | planned size corrected |
| die | rectangle at 1.3:1, long side south | 3,597.12 x 2,766.96 um, 1.300 | own-19 | met |
| utilization | 63% in the partition, 62% in the top | placed, 64.4% in the partition (within the check's 67%) and 60.6% in the top | own-19 | partition missed, listed |
| plain channels | at most 30 um | 29.76 um across, 26.46 um between rows | own-19 | met |
| global route of the top | no overflow (design review DR8); release 1.2: no worse than 10 tracks | 3 tracks over on 3 edges (release 1.3: 62 on 53); the router leaves no violation | clean-13 | met against release 1.2's 10 tracks |
| pins and layers | streams south, ring and power control west; partition to TopMetal1, top to TopMetal2 | held by the floorplan check, 22 and 25 items | own-19 | met |
| feed taps | 6 VDD, 6 VSS, 4 VDD_SW on TopMetal2 | 6, 6 and 4, the switched ones over u_stage3 and u_stage4 | own-19 | met |
| supplies hooked | every supply pin on its net, each net in one piece | grid check passes at both levels; every rail one piece from its taps | sof-stage-19, sof-top-26, own-19 | met |
| static IR drop | within 2% per rail at 1.25 times full load (1.0% top, 0.6% partition at the workload) | partition 0.11%; top VSS 0.53%, VDD 0.33%, VDD_SW 0.23% (release 1.1: 0.71%, 0.41%, 0.32%) | sof-stage-19, sof-top-26 | met |
| full scan and clock gating | every flop scanned, gates with test enable | every chain flushed at its stitched length at both levels; 64 gates over 91.3% of the partition's registers | own-19, sof-stage-19 | met |
| four-state reset check | no control output unknown after reset | 10 control outputs known, RTL and final netlists | own-19 | met |
| domain-off four-state simulation | no always-on output or ring read-back unknown, two-stage result equal to the model | 5 fields equal to the model, 2,675 ring beats read, none unknown, 9 outputs known in 36,068 cycles | own-19 | met |
| equivalence | last netlist equal to the RTL | sign-off's equiv passes at both levels | sof-stage-19, sof-top-26 | met |
| LVS: u_stage1, u_stage2 on VDD, u_stage3, u_stage4 on VDD_SW | as stated | top LVS passes (13 of 13 items) with those connections in its power-aware netlist, and the rail check finds them so in the top's GDS | sof-top-26, own-19 | met |
| DRC by the kit's decks, no waiver | no marker | main and extra rules, no marker, at both levels | sof-stage-19, sof-top-26 | met |
| sign-off in func4, func2 and shift at both levels | SIGNOFF PASS | SIGNOFF OPEN at both levels on the listed cell area goal alone (clean-13); `--release` fails on the same rows alone (rel-stage-8, rel-top-7) | clean-13 | open on the partition's cell area |

## Sign-off

Both levels are built by `make` from a clean checkout and judged by the
sign-off command (`signoff run signoff/NAME.toml --record`). clean-13 is the
run of record of release 1.5. The runs before it were made on earlier
layouts or in the project's checkout, and their figures are superseded.

| level | run | layout | verdict | open items |
|---|---|---|---|---|
| both | clean-4 (sof-stage-7, sof-top-15, own-10) | layout-9, layout-14 | SIGNOFF PASS at both levels, own checks pass | superseded by release 1.1 |
| both | rel-stage-2, rel-top-2 | release 1.0, commit 0076ed7 | SIGNOFF PASS with `--release`, 30 and 31 checks | global route overflow, listed |
| jd_stage | sof-stage-8 | layout-15 before the clean run | record failed (release 1.0's slack in runs/signoff.csv), every other check passed | recorded by clean-5 |
| both | clean-5 (sof-stage-9, sof-top-16, own-11) | layout-15 at a81ee83, abstract drawn in full | partition SIGNOFF PASS with every goal; top stopped in the routing check after 28 checks passed | superseded |
| both | sof-stage-10, sof-top-17, own-12 | layout-15 at 69db162, project's checkout | partition SIGNOFF PASS with every goal; top SIGNOFF FAIL, 27 checks passed, lvs, drc and levels failed by faults of the run; own checks pass | superseded by clean-6 |
| jd_stage | rel-stage-3 | layout-15 at 69db162 | SIGNOFF PASS with `--release`, 30 checks | superseded by rel-stage-4 |
| jd_top | sof-top-18 | layout-15 at 69db162 | lvs, power and ir pass in a limited run; stopped in drc by the end of the session | superseded by clean-6 |
| both | clean-6 (sof-stage-11, sof-top-19, own-13) | layout-15, release 1.1, commit 261875d | SIGNOFF PASS at both levels with every goal, 29 and 30 checks, own checks pass | global route overflow, listed |
| both | rel-stage-4, rel-top-3 | release 1.1, commit 261875d | SIGNOFF PASS with `--release`, 30 and 31 checks | global route overflow, listed |
| both | rel-stage-5, rel-top-4 | commit f577b77, clean-6's build | SIGNOFF PASS with `--release`, 30 and 31 checks, record on the committed figures | global route overflow, listed |
| both | base-1 (sof-stage-12), sof-top-20 | release 1.1's design with release 1.2's limits, commit b939168 | partition SIGNOFF FAIL on the new goals alone (859,253 um2, 61.45 mW), 28 checks passed; top not run; top power 289.04 mW | the baseline of `runs/power_area.rst` |
| jd_stage | sof-stage-13 | area-4, a first version of the new RTL | 27 checks passed, 44.81 mW; rtl failed (memories inferred from two-dimensional rings), goals and record failed | superseded |
| both | clean-7 | commit 70b9051 | partition gatesim failed 12 of 20 runs from a random start state, caused by the builder's tap line gate; stopped | superseded by clean-8 |
| both | clean-8 (sof-stage-14, sof-top-21, own-14) | release 1.2, commit 5d3a0f4 | partition SIGNOFF OPEN on the cell area goal alone (28 passed), top SIGNOFF OPEN on its levels check alone (29 passed), every other goal met, own checks pass; 1:37:18, exit 0 | the partition's cell area goal, listed |
| both | rel-stage-6, rel-top-5 | release 1.2, commit 3d5fb8f | partition SIGNOFF FAIL, 29 passed, failed: goals; top SIGNOFF FAIL, 30 passed, failed: levels; record within 2% at both | the partition's cell area goal, listed |
| both | clean-9 (sof-stage-15, sof-top-22, own-15) | release 1.3, commit 6ce694b | partition SIGNOFF OPEN on the cell area goal alone (28 passed), top SIGNOFF OPEN on its levels check alone (29 passed), every other goal met, own checks pass; 1:15:36, exit 0 | the partition's cell area goal, listed |
| both | rel-stage-7, rel-top-6 | release 1.3, commit b4c4c3f, clean-9's build | partition SIGNOFF FAIL, 29 passed, failed: goals; top SIGNOFF FAIL, 30 passed, failed: levels; record within 2% at both | the partition's cell area goal, listed |
| both | clean-10 (sof-stage-16, sof-top-23, own-16) | commit f0f4f36 | both SIGNOFF OPEN on the listed rows alone (28 and 29 passed); the timing-view check failed, 8 arcs of the partition's ring_rst_n against clk 1.73 ns optimistic | superseded |
| both | clean-11 (sof-stage-17, sof-top-24, own-17) | commit 577b6bc | partition SIGNOFF OPEN on the cell area goal alone (28 passed); top SIGNOFF FAIL, 27 passed, failed: crossings (a scan chain ending on a synchronizer's first stage, an entry matching no crossing) and clocks (port skew 0.597 ns on clk) | superseded |
| both | clean-12 (sof-stage-18, sof-top-25, own-18) | release 1.4, commit 473a13c | partition SIGNOFF OPEN on the cell area goal alone (28 passed), top SIGNOFF OPEN on its levels check alone (29 passed), every other goal met, own checks pass; 1:13:36, exit 0; release runs not run | the partition's cell area goal, listed |
| both | clean-13 (sof-stage-19, sof-top-26, own-19) | release 1.5, commit 8cc31bb | partition SIGNOFF OPEN on the cell area goal alone (28 passed), top SIGNOFF OPEN on its levels check alone (29 passed), every other goal met, own checks pass; 2:34:27, exit 0 | the partition's cell area goal, listed |
| both | rel-stage-8, rel-top-7 | release 1.5, commit 8cc31bb, clean-13's build | partition SIGNOFF FAIL, 29 passed, failed: goals; top SIGNOFF FAIL, 30 passed, failed: levels; record 16 of 16 at both | the partition's cell area goal, listed |

Earlier runs, from the first layouts to release 1.0, are listed in
`runs/index.rst` and recorded in `runs/signoff_runs.rst`.

The project's own checks (`make -k signoff` runs them beside the command,
and flat timing and the timing-view check after it) cover the floorplan and
scan targets, feed taps, the partitions' rails from the GDS, clock arrival at
port registers, the simulator's bench with the RTL checkers, the ring
crossing's unit bench, flat timing at
both corners in every mode on sign-off's extraction, the bound of the
partition's timing views against flat timing, scan shift through every
chain, the four-state reset check and the domain-off run. Each of them is
also seen to refuse a spoiled input (its `-bad` target).

## Hand-off

`make handoff` (part of `make`) writes the hand-off set into
`build/handoff/` with `MANIFEST.tsv`, which gives each file's level, corner
or mode, flow stage and SHA-256:

| view | files | made by |
|---|---|---|
| GDS | `jd_top.gds`, `jd_stage.gds` | final database and GDS merge (`flow/final.tcl`, `flow/gds.py`) |
| DEF and netlist | `LEVEL.def`, `LEVEL.v` | final database (`flow/final.tcl`) |
| abstract | `jd_stage.lef` (and `jd_top.lef`) | `flow/abstract.tcl` |
| timing model | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | `flow/timing_model.tcl`, one corner a session, from that corner's SPEF |
| SPEF | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | final extraction by OpenROAD's extractor (`flow/extract.tcl`) with sign-off's capacitance factor (1.12, 1.0, 0.88) |
| SDC | `jd_top_func4.sdc`, `_func2.sdc`, `_shift.sdc`, `jd_stage_func.sdc`, `_shift.sdc` | `flow/write_sdc.tcl` on the routed database |
| UPF | `jd_top.upf` | `upf/jd_top.upf` |

The integration notes (`doc/integration.rst`) give the pins, taps, clocks,
resets, power handshake, scan, ring and the use of the partition's views.

## Release 1.1

Release 1.1 is commit 261875d. It gives the partition the setup margin that
the specification now asks for, 0.40 ns beyond the uncertainty at every mode
and corner, and makes its timing views bound flat timing. Its design files
are those of commit 69db162, and the commits between change only documents.
Release 1.0 stays buildable from commit 0076ed7.

What changed from release 1.0, and why:

- Every setup repair of the flow aims at 0.6 ns in the partition and 0.5 ns
  at the top. The repairs aimed at 0 ns before routing and 0.2 ns after it,
  so paths that met that aim kept weak gates on large nets (an
  `sg13g2_inv_1` driving 108 fF took 0.61 ns of the partition's worst path).
  At the top 0.6 ns left 21 tracks of global-route overflow in the band.
- The partition's SRAM capture flops are set under their pins, as the top's
  were. They had drifted toward their loads (55.7 fF on an SRAM output, now
  9.6 fF), and a 512x64 read became the worst path once the aim was raised.
- Routed wires are extracted from the routed DEF by OpenROAD's extractor
  with the kit's rules and read with sign-off's capacitance factor at each
  corner (1.12 at slow, 0.88 at fast). The router's own extraction read 4.1%
  more capacitance than sign-off's. The partition's views are written from
  these wires, one corner a session, so they bound flat timing, which
  `make timing-model-check` now checks arc by arc within 10 ps and which a
  view 30 ps too fast fails.
- The partition's abstract keeps its shapes within 10 um of its edges as
  drawn, because merged obstructions beside a pin left the top's router two
  Metal4 faults, and closes its busy layers further in. Drawn in full, it
  made sign-off's routing check of the top take half an hour a strip of the
  die. The ECO stage routes the nets of a marker that the router leaves
  ahead of the rest.
- The clock tree keeps no skew limit (two limited trees lost slack), and the
  RTL is unchanged: the step-code paths into the lanes have +0.64 ns without
  a copy of the register.

| figure | release 1.0 (clean-4) | release 1.1 (clean-6) |
|---|---|---|
| partition setup slack, slow | +0.159 ns | +0.486 ns |
| partition hold slack, fast | +0.083 ns | +0.088 ns |
| top setup slack, slow | +0.579 ns | +0.869 ns |
| top hold slack, fast | +0.109 ns | +0.122 ns |
| flat setup slack, slow, every mode | +0.158 ns | +0.545 ns |
| views against flat timing, slow | clock-to-output up to 0.115 ns fast | no arc beyond the 10 ps bound, the closest 4.2 ps short |
| power, workload | 289.2 mW | 289.0 mW |
| static IR drop, VDD / VDD_SW / VSS | 0.39% / 0.32% / 0.71% | 0.41% / 0.32% / 0.71% |

Signed off: both levels, by clean-6, `make -k signoff` from a fresh clone of
commit 261875d into an empty build folder. It ended with exit status 0 after
67 minutes. The sign-off command gave SIGNOFF PASS on the partition
(sof-stage-11, 29 checks) and the top (sof-top-19, 30 checks, the kit's
extra DRC rules included), with every goal met, and every own check passed
(own-13), the bounded timing-view check among them. Then `signoff run
--release` on the same commit gave SIGNOFF PASS at both levels, rel-stage-4
(30 checks) and rel-top-3 (31 checks), each with its figures within
2% of clean-6's. CI from a fresh clone of commit 261875d closed with "28
passed, 0 failed, 0 failed as listed in signoff/pending" (ci-15).
The release runs' record check compared with `runs/signoff.csv` as clean-6
wrote it; commit 261875d still holds release 1.0's top figures there, and
commit f577b77 commits clean-6's. The release runs on f577b77 (rel-stage-5,
rel-top-4, on clean-6's build) passed too.
Both layouts of clean-6 equal those of the runs in the project's checkout
(sof-stage-10, sof-top-17) byte for byte in their DEF. The records are in
`runs/release.rst`.

Not signed off, or standing as a listed miss:

- the top's global route ends with 10 tracks over the router's reduced
  capacity on 10 edges, as in release 1.0 (design review DR8), with no
  violation after detailed routing;
- the partition's placed utilization is 65.8% against its 63% (inside the
  floorplan check's allowance);
- at a block of over 10,000 cells `--release` leaves out the kit's extra DRC
  rules; the full runs of clean-6 ran them at both levels with no marker;
- four mutants survive at each level (26 of 30 caught, above the 85% limit);
  the testbench is locked as released in 1.0, so no test was added for them;
- a `--release` run on a fresh checkout of 261875d alone fails the top's
  record check, as above; on f577b77 it passes;
- LANES = 2 is not offered, since the overlap of a field's last and first
  passes is not built.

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

## RTL freeze

The RTL was frozen at commit e2c4b37. Each RTL change since then answers a
report, a review or a failing test: release 1.2's clock gates, rings and SRAM
captures for power (commits 1636901 and 5d3a0f4), release 1.3's ring
crossing (commit c5110ea), and release 1.4's handshakes under a reset of one
side (commits 6432ed5, 1a372ba and 473a13c). CI checks coverage.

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

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, OpenROAD,
whose extractor the flow calls on the routed DEF, and the IHP SG13G2 kit in
`$PDK_ROOT`.
