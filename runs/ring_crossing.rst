Ring crossing, release 1.3
==========================

A core reset alone could cut powered stages 3 and 4 out of the ring. The
power sequencer sent two levels to the ring bypass, join_request and
core_ready, each through its own two-flop synchronizer, and the bypass
decided on the pair: core-ready high with the request low meant detach. A
core reset clears both flops at once, but their clears reach the two
synchronizers over two routed paths. A ring_clk edge that falls between the
two arrivals sees the request low and core-ready still high, and the bypass
then detaches the stages at the next gap and holds their ring resets, which
clears their scratch registers. Simulation of the whole block never shows it,
since both flops clear at the same instant there.

Fix
---

The sequencer now drives attach_request and detach_request, each a register
that resets to 0 and crosses through its own synchronizer. With both low the
bypass stays as it is. BYPASSED joins on attach alone, RELEASING gives up on
detach alone, and JOINED detaches on detach alone at a gap. The sequencer
drops attach two clk cycles before it raises detach, which is longer than the
8.0 ns bound on either path, and drops detach 16 cycles before it raises
attach. The other crossings of both levels (the settings snapshot, the status
copies of the top and the stages) were read for the same pattern. Each takes
its decisions on one synchronized request or acknowledge with held data, so
they did not change.

Test
----

``tb/jd_ring_crossing_tb.sv`` (``make crossing``) runs the sequencer and the
bypass alone, with a bench delay on each request path. It resets the core
with the ring idle and joined, with either path late by 0, 0.2, 1.0 and
8.0 ns and a ring_clk edge between the two arrivals, and checks at every
change that joined and ring_release stay high. It also runs a power-down and
a power-up for every pair of path delays of 0, 4 and 8 ns, a core reset with
the stages off, and a ring reset alone in four-stage mode.

On the previous RTL, with the bench's two request names set to join_request
and core_ready, the test fails when core-ready's clear is the late one, by
0.2, 1.0 and 8.0 ns. joined falls at the second ring_clk edge after the edge
between the arrivals and ring_release at the third::

    ERROR: tb.sv:89: [8338.7 ns] ring left the joined state: joined 0, release 1
    ERROR: tb.sv:89: [8388.7 ns] ring left the joined state: joined 0, release 0
    BENCH FAIL: 9 errors in 19 checks

On this RTL every case passes (``BENCH PASS``, 19 checks). The top's 12
bench runs pass in the simulator and in Verilator, and in Verilator from
three random start states each (36 runs).

The unit bench also catches a mutant that survives sign-off's mutants check
at the top (mutant 105 of the control draw, attach_request's register output
inverted for every reader). There the request toggles while it is held, and
the ring releases the stages' ring resets while they are off. Nothing of it
reaches jd_top's ports, so the top's bench cannot see it. The bench above,
run with the same change made by hand to a copy of the sequencer, fails 75
times on its monitor of the ring resets, beginning with::

    ERROR: jd_ring_crossing_tb.sv:89: [12888.7 ns] stages 3 and 4 on the ring with pwr_off_ack high: joined 0, release 1

Review of the crossing
----------------------

A separate check of the new crossing, from the RTL, the interface chapter and
the bench, simulated cases of its own with both resets, the four-phase
handshake and skewed paths. It found the rule kept: no state of the ring
bypass acts on both requests, the two never reach the ring high together, and
a core reset alone left the ring joined in every case of a random run of
4,000 events in three seeds. Two weaknesses came out that the previous RTL
has as well. They were listed and not mended in release 1.3, and release 1.4
mends them (``runs/reset_handshakes.rst``).

========================================== ========================================== =================================
case                                       what goes wrong                            previous RTL
========================================== ========================================== =================================
ring reset alone while the sequencer       pwr_off_ack rises while an attach still    same sweep fails 27 of 76
drains for a power-down, the drain ending  crosses; the ring then releases the ring
132 to 220 ns after ring_rst_n rises       resets of stages 3 and 4 for up to 133 ns
                                           with pwr_off_req and pwr_off_ack high
                                           (23 of 76 cases). The stages never join
                                           and their ring outputs stay clamped.
core reset of about 4 ns just after the    as above, 13 of 287 cases                  29 of 287
ring took an attach, with pwr_off_req
raised again at once
core reset of a few ns during a settings   the next field can load a copy taken at    same structure
snapshot                                   the first ring_clk edge after its request,
                                           from the acknowledge of the request that
                                           the reset cut; a write that lands later is
                                           missing (reasoned, not simulated)
========================================== ========================================== =================================

In the first two the sequencer takes ring_release low as the end of the
bypass, which holds only once no attach is in flight. A confirmation set by
the ring domain when it is bypassed with the detach request seen would close
it. In the third the snapshot unit's settle time after a reset (4 clk
cycles) is shorter than a request's round trip through the ring domain.

Layout
------

Only the top's RTL changed, so the partition came out of the flow as in
release 1.2, byte for byte in its DEF (rebuilt at 70c7764 as base-2). The top
was laid out again by ``make`` (top-3, eight threads) and met timing with the
same margins, but its global route changed: 62 tracks over the adjusted
capacity on 53 edges, against 3 on 3 in release 1.2. The same flow on the
release 1.2 netlist (base-2) gives 3 on 3 again, so the change is the
placement's answer to a slightly different netlist. In top-3 the placer put
the matched filter west, over the input tier, where release 1.2 had it
between the hub and the response tier as the floorplan intends, and 301 of
its cells went into the input tier's 12 pin rows (47 in release 1.2). Those
rows lie between the die's south edge and the SRAMs, and a wire that leaves
them upward passes the 11 um gap between u_input0 and u_input1 under the
``smp_`` pins or the tier's ends. The overflow stands in two places:

============================================= ===== ======
place                                         edges tracks
============================================= ===== ======
input tier's pin rows at the ``smp_`` pins    27    36
west of the output stack, under u_resp1       22    22
elsewhere                                     4     4
============================================= ===== ======

The detailed router leaves no violation and sign-off's routing check passes,
so the figure stands as a listed miss. Five runs tried three ideas, each
judged at global route on the same netlist with eight threads, and none was
committed:

=========== ================================================== ================== =====================
run         change                                             global route       matched filter
=========== ================================================== ================== =====================
band-1      the router's layer reserve set before global       185 on 104 edges   west
            placement, so that the placer judges congestion
            against the capacity that the router will have
band-2      a soft blockage over the input tier's pin rows     729 on 410 edges   west; u_sample_in
                                                                                  pushed out of the
                                                                                  rows, over the tier
band-3      the matched filter fenced between the hub and the  stopped, 16,604    fenced; an inclusive
            response tier                                      edges over         region of this placer
                                                                                  keeps other cells out
band-4      a first placement by wire length alone in that     35 on 30 edges     west
            fence, then the placement proper from its places
band-5      a full first placement in that fence, then the     42 on 30 edges     east, as intended;
            placement proper from its places with nothing                         the builder then put
            held                                                                  301 cells in the pin
                                                                                  rows
=========== ================================================== ================== =====================

band-4's figure is the lowest, but its filter stayed west as in top-3, so
the gain is the placement's chance and not the change's.

Whichever unit stands over the input tier spills into its pin rows, so the
cause is the floorplan: the tier's pins face the die edge, and the only
exit upward near the ``smp_`` pins is the 11 um gap. A wider gap at the
``smp_`` pins, or the tier turned to face the band, would remove it. Both
change the frozen floorplan, and neither was tried.

Sign-off
--------

clean-9 is ``make -k -j2 signoff`` from a fresh clone of commit 6ce694b into
an empty build folder, started at 04:07. It ended after 1:15:36 with exit
status 0::

    SIGNOFF OPEN jd_stage (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jd_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.751 TNS 0.000, hold WNS 0.306 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.884 TNS 0.000, hold WNS 0.091 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

The partition's figures equal release 1.2's, and it stays open on its listed
cell area goal alone (826,294 um2). The top's crossings check passes 15 of 15
items with the new entry, and every own check passes, the crossing bench
among them.

=============================== ===================== =====================
figure, top                     release 1.2 (clean-8) release 1.3 (clean-9)
=============================== ===================== =====================
setup slack, slow               +0.860 ns             +0.898 ns
hold slack, fast                +0.090 ns             +0.091 ns
power, workload, partitions in  217.19 mW             217.68 mW
cell area                       971,887 um2           968,171 um2
wire length                     3,057,360 um          3,241,919 um
placed utilization              60.5%                 60.7%
global route, edges / tracks    3 / 3                 53 / 62
static IR drop VSS, VDD, VDD_SW 0.53, 0.32, 0.23%     0.52, 0.32, 0.23%
mutants, all / control          26 / 18 of 30 / 20    26 / 17 of 30 / 20
=============================== ===================== =====================
