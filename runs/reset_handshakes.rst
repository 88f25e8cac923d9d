Handshakes under a reset of one side, release 1.4
=================================================

Two crossings could take an answer that was given to an earlier request. Both
came from one cause: a unit that is reset alone decided on a synchronized
answer from the other domain without knowing whether that answer was given to
its own request.

Settings snapshot. ``jd_top_snapshot`` leaves reset through four settle
cycles and then waits only while it already sees an acknowledge. A request
that the ring domain sampled just before a core reset is still on its way: two
ring_clk edges to synchronize, a third to copy and two clk edges back. Its
acknowledge arrived after the next field's request had risen, and that field
loaded the copy of the cut request. The top's status copy (``jd_top_status``)
left reset in the same way, and so did the partition's status copy, whose
requesting side is the ring side (``jd_stage_ring``).

End of a power-down. The sequencer took a low synchronized ring_release as the
end of the bypass. After a ring reset alone during the drain, the bypass left
reset BYPASSED while the attach request was still high, moved to RELEASING and
raised ring_release after the sequencer had read it low. A core reset that cut
an attach which the ring domain had sampled did the same. In both cases the
ring resets of stages 3 and 4 were released with pwr_off_req and pwr_off_ack
high, while the controller may cut VDD_SW.

Fix
---

Each answering side now keeps a two-flop chain that the requesting side's raw
reset clears: ``core_released`` in the top's ring node on ring_clk, and
``ring_released`` in the partition's status unit on clk. While the chain is
low the answering side takes no copy and holds its acknowledge low, and its
request synchronizer, which then samples a cleared request, is flushed. The
requesting side raises no request until it has seen the chain high and no
acknowledge. After a core reset the next estimate header is therefore taken
about two ring_clk cycles after the release, and its copy is then taken at
the interface's edge.

The ring bypass drives ``bypassed``, set in BYPASSED with the detach request
seen and cleared when the detach request is seen low or the bypass leaves
BYPASSED. Because the detach request rises only after the attach request fell,
no attach is still on its way in once ``bypassed`` is high. The sequencer ends
the power-down on it and raises the detach request only once it sees it low,
so a report from before a reset is never taken for a new one. The power-down
now needs the ring domain out of reset, and waits while ring_rst_n is held
low.

Tests
-----

The top's bench (``snapshot_reset``) adds three rounds. A core reset falls
1.4 ns and 30 ns (2.4 ns pulses) and 6 ns (four cycles) after the ring_clk
edge that samples a snapshot request, the next header is offered from the
release on, and w1 is rewritten by frames back to back so that a write lands
between the cut copy and the next field's own. The field must give the
model's output for its own copy. The crossing unit bench (``make crossing``)
adds the two power-down sweeps of the report and the three handshakes with
the requesting side reset at swept offsets, each copy traced to the capture
that it came from.

=============================================== ============================ ====================
case                                            previous RTL (release 1.3)   this RTL
=============================================== ============================ ====================
snapshot_reset, three new rounds (simulator,    each round fails: "field 12  pass
Verilator)                                      ran with the stale settings
                                                copy (w1 9a) ... its own
                                                copy ... holds w1 b7"
sweep A: ring reset alone in the drain, drain   22 of 101 fail, ring_release 0 of 101
end 0 to 400 ns after the release               high for up to 130.7 ns
sweep B: 4 ns core reset 0 to 200 ns after the  14 of 101 fail, up to        0 of 101
attach request                                  130.7 ns
snapshot handshake, core reset at 91 offsets    91 copies from a stale       0 of 364
and 4 widths                                    capture
top status handshake, 79 offsets, 4 widths      110 of 316 fail, 185 stale   0 of 316
                                                acknowledges taken
partition status handshake, ring reset at 92    0 of 276                     0 of 276
offsets, 3 widths
crossing bench in all                           383 errors in 1178 checks    BENCH PASS, 1178
=============================================== ============================ ====================

On the previous RTL the bench ran with only its port connections adapted to
that RTL's ports. The partition's status handshake fails no case there at
these clocks: its ring side stays in reset until the second ring_clk edge
after the pin rises, and by then the clk side, which captured a stale request
96 times in the sweep, has dropped that acknowledge again. With the ring
side's reset synchronizer bypassed in a scratch copy, the same check failed 11
cases on that RTL. The mend removes the dependence on the clock ratio.

Two of the snapshot mend's terms were each taken out of a scratch copy of
the RTL, one at a time: the ring node's refusal to copy while
``core_released`` is low (its acknowledge still held low), and the snapshot
unit's wait for the report. The top's bench and the unit bench both still
pass in each case. Without the refusal, the unit bench counts 284 stale
captures, and none of them reaches a copy, because the acknowledge is held
low until the report rises. Without the wait, the core needs about 70 ns from
its release to its next request, by which time the ring node is released, so
only the header is taken earlier. Both are kept: the refusal makes a copy
after the report always answer a request sampled after the reset, and the
wait keeps the next copy at the interface's edge whatever the clock ratio.
At these clocks neither bench can tell either term's absence.

Layout
------

Both levels were laid out again by ``make`` with eight threads, since the
partition's RTL changed as well as the top's. clean-10, ``make -k -j2
signoff`` from a fresh clone of commit f0f4f36, ended with exit status 2
after 1:18: both levels SIGNOFF OPEN on the listed rows alone (partition 28
passed, top 29 passed, crossings 17 of 17), every own check passed except
the check of the partition's timing views::

    timing model check slow: 4860 arcs compared, 8 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: FAIL (8 arcs beyond the bound)
      func4 u_stage1 ring_rst_n clk input setup rise: view 8.9665, flat 7.2339, excess 1.7327 ns

The status unit's new chain was cleared from the partition's ring_rst_n pin,
which gave the pin a recovery arc against clk. The view carried that arc
1.73 ns later than flat timing of the top, the same at every instance and
corner, while the pin's arc against ring_clk and rst_n's against clk
matched within 3 ps. Flat timing of the path met its 8.0 ns bound with
margin, so no path failed, but the views no longer bounded flat timing. The
chain now takes its clear from the partition's synchronized ring reset
(``u_ring_reset``), which falls at once with the pin through the
synchronizer's clear and rises at a ring_clk edge. The pin then reaches only
jd_reset_sync, as in release 1.3, and the crossing into the chain stays
inside the partition under its 8.0 ns ring_clk to clk bound. The partition's
sign-off lists it as a reset scheme (``u_ring_reset.second_stage``), and its
crossings check passed on the new layout before clean-11 started.

clean-11, from a fresh clone of commit 577b6bc, ended with exit status 2
after 1:14. The partition came out SIGNOFF OPEN on its cell area goal alone
(825,640 um2, 28 passed), and every own check that make ran passed. Flat
timing and the timing-view check come after the top's sign-off and were not
run. The top failed two checks::

    fail reset/rst_n: rst_n to u_ring_node.core_reset_first: stage 1 of 2 (u_ring_node.core_reset_first) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[3], u_ring_node.core_released
    fail port_skew/func4/slow_1p08V_125C/clk: 0.59731 ns (at most 0.5), u_output.read_count[1]$_DFFE_PP0P_/CLK at 3.917, mean 3.32; 7 of 181 port registers over

The scan stitch keeps a synchronizer's first stage off a chain's end by its
name in jd_reset_sync and jd_sync, and the ring node's new chain had names of
its own, so the ring_clk chain ended on it. The chain is now an instance of
jd_reset_sync with scan_mode tied low. The crossings check also refused the
top's entry for ring_release into the ring resets of stages 3 and 4, which
matched no crossing once the partition's pin reached only its ring
synchronizer again, and the entry was dropped. The port skew came from that
layout's clock tree at sym_ready's 90 registers (0.51 ns by the project's own
report against 0.08 to 0.28 ns on the other groups). In that layout the
placer had put the matched filter over the input tier again, and the global
route ended 40 tracks over on 40 edges.

The top alone was laid out again from the new RTL (the partition's DEF is
clean-11's byte for byte). There the matched filter stands in its area, the
global route ends 3 tracks over on 3 edges, and the crossings (16 of 16) and
clocks (24 of 24) checks pass. clean-12 is the run of record:

``make -k -j2 signoff`` from a fresh clone of commit 473a13c, which ended
after 1:13:36 with exit status 0::

    SIGNOFF OPEN jd_stage (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jd_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.762 TNS 0.000, hold WNS 0.308 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.961 TNS 0.000, hold WNS 0.087 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

======================================== ===================== ====================
figure                                   release 1.3 (clean-9)  clean-12
======================================== ===================== ====================
partition cell area                      826,294 um2           825,640 um2
partition setup / hold                   +0.511 / +0.114 ns    +0.543 / +0.099 ns
partition power, workload                45.00 mW              45.05 mW
top setup / hold                         +0.898 / +0.091 ns    +0.767 / +0.087 ns
top power, workload                      217.68 mW             217.57 mW
top cell area                            968,171 um2           969,910 um2
top global route, tracks over / edges    62 / 53               3 / 3
top crossings                            15 of 15              16 of 16
mutants, partition / top                 27 / 26 of 30         28 / 26 of 30
======================================== ===================== ====================

CI from a fresh clone of commit 473a13c with an empty HOME (ci-18) closed
with "29 passed, 0 failed, 0 failed as listed in signoff/pending" after
13:29. The release runs (``--release``) were not run on this release.
