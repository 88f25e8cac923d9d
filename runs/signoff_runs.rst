Sign-off runs of the final layouts
===================================

sof-stage-3: the partition signed off
-------------------------------------

The partition of layout-4 (commit 912b96b for the layout, with the bench of
3919152) was run through the whole sign-off command with ``--record``, which
wrote its figures to ``runs/signoff.csv``. It closed with SIGNOFF PASS::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  placement    3 of 3 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  bench        14 of 14 items passed, 618 s
    PASS  crossings    10 of 10 items passed, 619 s
    PASS  routing      6 of 6 items passed, 1234 s
    PASS  lvs          11 of 11 items passed, 1881 s
    PASS  coverage     3 of 3 items passed, 1964 s
    PASS  electrical   28 of 28 items passed, 2053 s
    PASS  parasitics   3 of 3 items passed, 2055 s
    PASS  corners      15 of 15 items passed, 2058 s
    PASS  slack        60 of 60 items passed, 2059 s
    PASS  macros       11 of 11 items passed, 3453 s
    PASS  power        4 of 4 items passed, 3453 s
    PASS  rtl          7 of 7 items passed, 3809 s
    PASS  exceptions   3 of 3 items passed, 4445 s
    PASS  constrained  26 of 26 items passed, 4446 s
    PASS  clocks       24 of 24 items passed, 4447 s
    PASS  sdc          30 of 30 items passed, 4448 s
    PASS  ir           2 of 2 items passed, 4591 s
    PASS  drc          3 of 3 items passed, 5164 s
    PASS  gatesim      20 of 20 items passed, 5272 s
    PASS  mutants      2 of 2 items passed, 5611 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_field_interval_cycles=5888 synth_cells=36542 die_area_um2=1.8129e+06 core_area_um2=1.7527e+06 cell_area_um2=8.6043e+05 wire_length_um=2.5459e+06 power_mw=60.585 period_ns=8 setup_slack_ns=0.34949 hold_slack_ns=0.099446 timed_endpoints=49528 exceptions=12 excepted_endpoints=820 max_delays_ns=8
    SIGNOFF PASS jd_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================ ======================================
figure                       value
============================ ======================================
setup slack, slow corner     +0.349 ns (func4 and func2), +2.04 ns (shift)
hold slack, fast corner      +0.099 ns
clock latency, skew          1.80 ns, 0.33 ns; port skew 0.12 ns
power (workload)             60.6 mW, of which 11.0 mW in the SRAMs
static IR drop               0.088% (1.06 mV), at its pins
lines and branches covered   99.7% and 99.6%
mutants                      26 of 30, control 19 of 20
placed cells                 46,521, 7,896 of them flops
router violations, DRC       0 and 0
============================ ======================================

The partition's IR drop is taken from its own TopMetal1 pins, as the
sign-off command does for a block without pads; the top's run adds the drop
from the taps to those pins.

The top
-------

sof-top-4 ran on layout-8 (commit 3168599). It passed lock, design, size,
structure, bench, crossings, antenna, coverage, placement, parasitics,
electrical, corners, slack (69 of 69 items), grid, exceptions, constrained,
clocks, sdc, gatesim, power and macros, and failed two checks on one cause::

    FAIL  equiv        5 of 6 items passed, 3078 s
            fail macros: 4 of 2214 macro inputs differ from the synthesised netlist: u_stage1/scan_in[0],
            u_stage1/scan_in[1], u_stage1/scan_in[2], u_stage1/scan_in[3]
    FAIL  rtl          4 of 6 items passed, 3426 s
            error registers: 636 of 9248 registers' next states are undecided, with differences elsewhere

Stitching had put the top's own flops between the scan_in ports and
u_stage1, where the RTL joins the ports to u_stage1 directly. The top's chains
now keep the RTL's joins into the partitions, and the top's flops follow
stage 4's clamped scan output (layout-9). The run was stopped at that point;
its DRC, LVS and IR checks had not finished.

sof-top-5 on layout-9 found at once, in structure, that scan_out[0] to [3]
had two drivers: the net of stage 4's clamps had kept the port's name after
the port moved to the top's last chain flop, and a netlist joins a net of the
port's name to the port. The project's flat timing refused the same netlist
(four drivers without extracted wires). The net is now renamed (layout-10,
commit dcf740f), and sof-top-6 runs on layout-10.

The project's own checks on layout-10 (own-6)
---------------------------------------------

``make`` ran each target on layout-10 beside the sign-off run:

======================= =========================================================
target                  result
======================= =========================================================
check-floorplan-top     25 passed, 0 failed
power-taps              6 VDD, 6 VSS and 4 VDD_SW taps on TopMetal2, TAPS PASS
flat-timing             setup +0.251 ns (func4, func2) and +2.322 ns (shift) at
                        slow, hold +0.111 ns at fast, no unconstrained endpoint
port-clocks             top clk port registers within 0.30 ns of each other by
                        port group, partition within 0.19 ns
equivalence-final-top   EQUIVALENT, with scan_en low and scan_out left out
handoff                 both levels' GDS, DEF, LEF, Liberty of three corners,
                        netlist, SPEF and SDC of each mode, and the UPF
======================= =========================================================

Flat timing reads the flow's extraction at the nominal capacitance, so its
figures stand below sign-off's slow corner by the margin that the flow keeps.

Layout-10 and layout-11
-----------------------

sof-top-6 ran on layout-10. By the time this record was written it had
passed 24 checks, equiv and mutants among them, and failed one; rtl, drc and
lvs were still running::

    FAIL  ir           2 of 3 items passed, 3870 s
            fail drop/VSS: 1.0988 % (at most 1), 13.2 mV at u_stage2 (922.96, 2212.99)
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VDD_SW at the
            4 points of power.sources; VSS at the 6 points of power.sources

The worst point lies 54 um from u_stage2's only VSS tap. Each partition has
two taps of its own rail but one of VSS, and its whole ground current, some
56 mA at the workload, spreads from one TopMetal2 strap through the
partition's own TopMetal1 pins, which run across the straps. VDD and VDD_SW
stay within 1.0%. Not yet tried: wider TopMetal2 straps over the partitions,
or the VSS taps of the band moved where the partitions' ground current meets
them. On the same layout the project's four-state reset
check and domain-off run found scan_out[0] to [2] unknown after reset: with the
top's flops after the partitions, those chains ended on data flops without a
reset. Layout-11 (commit c1ea5d9) ends every such chain on a flop that a reset
clears. Its own checks (own-7):

======================= =========================================================
target                  result
======================= =========================================================
xsim                    XSIM PASS on the RTL and the final netlists, with
                        pwr_off_req low and high
domain-off              DOMAIN-OFF PASS: 9 outputs of jd_top known in 36,068
                        cycles, 2,675 ring beats read with none unknown, five
                        fields equal to the model
shift                   every chain at its stitched length at both levels
check-floorplan-top     25 passed, 0 failed
equivalence-final-top   EQUIVALENT
flat-timing             setup +0.251 ns (func4, func2) and +1.670 ns (shift) at
                        slow, hold +0.114 ns at fast
======================= =========================================================

The flat-timing and port-clocks targets first read each level's files from
fixed paths under build/. make now passes the files of its own build folder,
and the figures above were taken that way from layout-11's files.

Layout-11 has not been through the sign-off command yet.

Layout-12 and sof-top-7
-----------------------

Layout-12 (commit c9b74a5) has TopMetal2 straps of 8 um in place of 5 um at
the same pitch, which leaves the taps where they were, and the sign-off
configuration lists the builder's and the matched filter's registers under
[[retimed]]. On layout-10 the rtl check had paired registers by name and
found 2,079 of them without a partner: synthesis recodes those modules' token
and line pipelines, and sign-off's equiv and the project's own equivalence
job both prove the final netlist equal.

sof-top-7 ran every check but drc, mutants, bench and coverage on layout-12
(the layout-10 run passed mutants, bench and coverage on the same RTL). By the
time this record was written 21 checks had passed, among them slack (69 of
69), electrical (28 of 28), equiv, gatesim (20 of 20), power and grid, and the
static IR drop:

========= ============ ============ ======
net       layout-10    layout-12    limit
========= ============ ============ ======
VDD       within 1.0%  0.36%        1.0%
VDD_SW    within 1.0%  0.32%        1.0%
VSS       1.0988%      0.69%        1.0%
========= ============ ============ ======

The ir check then reported the pending row of VSS as one under which nothing
fails, and the row was removed. LVS then passed 13 of 13 items, and rtl 7 of
7 with the [[retimed]] list::

    PASS  lvs          13 of 13 items passed, 2428 s
    PASS  rtl          7 of 7 items passed, 2953 s

The project's own checks on layout-12 (own-8) all passed: floorplan, taps,
equivalence, flat timing, the four-state reset check, the domain-off run, scan
shift and the rail check.

sof-top-7 ended as follows::

    PASS  routing      6 of 6 items passed, 3864 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=41292 die_area_um2=9.9531e+06 core_area_um2=9.8162e+06 cell_area_um2=1.0042e+06
    wire_length_um=3.1235e+06 power_mw=285.19 period_ns=8 setup_slack_ns=0.86262 hold_slack_ns=0.13712
    timed_endpoints=63439 exceptions=16 excepted_endpoints=6798 max_delays_ns=8
    SIGNOFF FAIL jd_top (not signed off): 24 passed; failed: ir; not run: bench, coverage, mutants, frozen,
    drc, rebuilt, goals, faults, record

Its one failed item is the pending row of VSS, read when the run began, under
which nothing failed any more. The top's DRC, and a full run with --record,
are the work that remains.

The DRC of layout-10 in sof-top-6 had not finished when this record was last
written. Seven of the eight decks had finished, with no marker in the main
front-end, back-end and well rules and one in the extra rules::

    M2.d  Min. Metal2 area (um2) = 0.144
          polygon: (1708.22,1653.585; 1708.22,1654.105; 1708.42,1654.105; 1708.42,1653.585)

The deck extra0 was still running. The place lies inside u_stage1, 17 um
below its north edge, where the partition's router left a 0.20 x 0.52 um patch
on a via's Metal2. The GDS files kept from layouts 10 and 12 hold the patch
joined to the via's enclosure, 0.1449 um2 in all, and the partition's own run
passes M2.d. The command checks the top with each partition as a black box:
its copy of the GDS holds only some of the partition's shapes, flattened into
the top cell. In layout-12's copy (sof-top-10) the patch and the via's
enclosure stand there together. In layout-10's copy the patch stood alone,
which is the marker. The marker therefore came from the shapes that the
command kept of the partition, not from the layout. An earlier version of this
record took it for the top's routing, which was wrong.

sof-stage-4 and ci-7
--------------------

The partition's layout was rebuilt by make after commit ad8a69a changed the
scan stitching script (layout-9 of jd_stage), which sof-stage-3 had not seen.
sof-stage-4 is a full run of the sign-off command on that layout, with
--record, at commit 7e9647d::

    PASS  drc          3 of 3 items passed, 3991 s
    PASS  mutants      2 of 2 items passed, 4270 s
    figures: bench_field_interval_cycles=5888 synth_cells=36542 die_area_um2=1.8129e+06
    wire_length_um=2.5459e+06 power_mw=60.585 period_ns=8 setup_slack_ns=0.34949
    hold_slack_ns=0.099446 timed_endpoints=49528 exceptions=12 excepted_endpoints=820
    SIGNOFF PASS jd_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every figure that it printed equals sof-stage-3's, so runs/signoff.csv did not
change. The drc check ran the kit's main and extra rules.

ci-7 ran ``bash .ci/run`` with four threads and an empty HOME from a fresh
clone of commit 7e9647d. It closed with "28 passed, 0 failed" after 22
minutes. Its flow reached detailed routing at both levels with no router
violation, setup slack +0.251 ns and hold +0.114 ns in the partition and
+0.849 ns and +0.123 ns in the top (the flow's own figures at four threads).

sof-top-8: the extra rules overrun the memory
---------------------------------------------

sof-top-8 was a full run of layout-12 with --record, started beside
sof-stage-4. Two faults made it worthless as a sign-off run, and it was
stopped after 80 minutes with 25 checks passed.

First, sof-stage-4 empties the partition's sign-off folder when it starts, and
the top's power check takes each partition's power from that folder's report.
With no report there, the check gave u_stage1 to u_stage4 no power at all, so
ir judged VDD_SW with no load (a drop of 0.00%) and VDD and VSS with the top's
cells only (0.33% and 0.29%). make runs the top's sign-off after the
partition's, and this run had been started by hand.

Second, the kit's extra DRC rules did not survive. The command runs them in six
groups, flat, four at a time, and on this die each group holds 10 to 17 GB.
The kernel's log, 6 to 18 minutes into the drc check::

    Out of memory: Killed process 21694 (klayout.bin) ... anon-rss:10581612kB
    Out of memory: Killed process 21702 (klayout.bin) ... anon-rss:15179520kB
    Out of memory: Killed process 21717 (klayout.bin) ... anon-rss:16997268kB
    Out of memory: Killed process 21728 (klayout.bin) ... anon-rss:11798968kB

The machine has 47 GB. The command's note for large IHP dies expects 2 to 4
GB a group, and it has no setting for fewer lanes, so the top's extra rules
cannot run here. The partition passes them in its own run (sof-stage-4), where
they take 1.9 hours of flat runs in all. The command leaves them out above
10,000 cells at a release, and ``[decks] extra_rules = false`` does the same in
the top's configuration from commit 6181f13 on. The item stays open in
signoff/pending under jd_top_extra_rules, with a reason that starts with
'tool:'. No own check stands in for it: one group at a time the top would take
about 10 hours (an estimate by area from the partition's times), and a run of
the kit's deck in its hierarchical mode, tried on the partition, had not
finished its first rule after 22 minutes and was stopped.

sof-top-10: the top signed off
------------------------------

sof-top-10 is a full run of the sign-off command on layout-12 with --record,
at commit 6181f13, after sof-stage-4 had finished and with the kit's extra DRC
rules left out. It passed every check::

    PASS  lvs          13 of 13 items passed, 3017 s
    PASS  ir           3 of 3 items passed, 3057 s
    PASS  drc          3 of 3 items passed, 3136 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  routing      6 of 6 items passed, 3818 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_field_interval_cycles=5888 synth_cells=41292 die_area_um2=9.9531e+06
    cell_area_um2=1.0042e+06 wire_length_um=3.1235e+06 power_mw=285.19 period_ns=8
    setup_slack_ns=0.86262 hold_slack_ns=0.13712 timed_endpoints=63439 exceptions=16
    SIGNOFF PASS jd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================== ================================ =========
item                sof-top-10                       limit
=================== ================================ =========
setup, func4 slow   +0.863 ns, u_resp1 SRAM to flop  0
hold                +0.137 ns                        0
drop/VDD            0.363%                           1.0%
drop/VDD_SW         0.316%                           1.0%
drop/VSS            0.695%, at u_stage2              1.0%
mutants             26 of 30, control 18 of 20       85%, 70%
coverage            99.1% lines, 99.1% branches      90%
power (workload)    285.2 mW, each partition 60.58   -
=================== ================================ =========

The drc check ran 590 rules of the kit's main deck with no marker, and took
the partitions as black boxes passed in their own run. The extra rules stay
open under jd_top_extra_rules (see sof-top-8). With sof-stage-4, both levels
now have a run that gives SIGNOFF PASS in func4, func2 and shift, and the
project's own checks passed on the same layouts (own-8).

clean-1: make signoff from a clean checkout
-------------------------------------------

clean-1 is ``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh clone
of commit 2438461, with an empty build folder. It synthesized and laid out both
levels, ran the sign-off command on each with --record, and ran the project's
own checks on the final netlists. Apart from their header lines, the final DEF
files of both levels are the same, byte for byte, as those of layout-9
(jd_stage) and layout-12 (jd_top) that sof-stage-4 and sof-top-10 judged.

The clone lies outside the project's usual place, so the command found no
locked limits to compare with and gave lock N/A. Every other check ran::

    SIGNOFF PASS jd_stage: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS jd_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The own checks passed::

    22 passed, 0 failed          (floorplan and scan targets, jd_stage)
    25 passed, 0 failed          (floorplan and scan targets, jd_top)
    TAPS PASS
    RAILS PASS
    flat jd_top func4 slow: setup WNS 0.251 TNS 0.000, hold WNS 0.183 TNS 0.000, unconstrained 0: PASS
    flat jd_top shift slow: setup WNS 2.660 TNS 0.000, hold WNS 0.183 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.907 TNS 0.000, hold WNS 0.114 TNS 0.000, unconstrained 0: PASS
    SHIFT PASS
    XSIM PASS: 10 control outputs known in 2540 cycles
    DOMAIN-OFF PASS: 9 outputs of jd_top known in 36068 cycles

A first try of the same command stopped within a minute: with -j2, two own
checks began at once, before any final layout existed, and each started a
make of the netlists written from placement, so the same placed layout was
being built twice in one folder. Commit 2438461 makes the own checks of
``make signoff`` wait for both final layouts.

drc-top-1: the top's extra rules run after all
----------------------------------------------

drc-top-1 is ``signoff run --only drc -j3`` on layout-12 with the kit's extra
rules switched on, from a copy of the top's configuration in the build folder,
at commit 9f70d72. With three cores the command runs at most three decks at a
time. It ran 862 rules, the main deck's 590 and the extra ones, with the
partitions as black boxes, and counted no violation::

    PASS  drc          3 of 3 items passed, 5666 s
            note: black boxes, not checked inside: jd_stage (passed in build/signoff/jd_stage/report.json)
    SIGNOFF PARTIAL jd_top (not signed off): 1 passed; not run: lock, design, ...

No deck held more than 3.9 GB, and 29 GB or more of the machine's memory
stayed free. The six groups of extra rules took 10 to 69 minutes each.

This corrects the record of sof-top-8. The command takes a partition as a
black box only when it finds the partition's own passing run under
build/signoff (the decks chapter of its help, on macros and pads). sof-stage-4
had emptied that folder, so sof-top-8 most likely checked the top with the
four partitions' layouts inside it, which accounts for the 10 to 17 GB that a
group held there. That run was not repeated to confirm it. Memory does not
limit the top's extra rules when make runs the two levels in order, so the top's
configuration runs them from commit e37c403 on, and the row
jd_top_extra_rules is gone from signoff/pending.

The group of metal rules left ten markers of the minimum-area rules in the
checked copy (M2.d five times, M3.d three times, M4.d twice), and the command
counted them as the black boxes' own. Each lies inside u_stage1, u_stage2 or
u_stage4. In the final GDS each of those shapes joins a via's enclosure and
covers 0.1449 um2 or more against the rule's 0.144 um2, and the partition
passes the same rules in its own run (sof-stage-4). The command's copy keeps
only the partition shapes near the top's own wires, and there it held the
wire's end without the via.

Top wiring inside the partitions
--------------------------------

Those markers lie where the top's router ran wires inside a partition's
outline. Summing the top's routed segments inside the four outlines in
layout-12's final DEF gives 62.5 mm on 101 nets that pass through a partition,
51.0 mm of it on Metal4, and 16.6 mm more on nets that end at a pin of that
partition:

======== ============ ============
instance passing      to own pins
======== ============ ============
u_stage1 39.3 mm      4.5 mm
u_stage2 14.5 mm      5.7 mm
u_stage3 none         2.6 mm
u_stage4 8.7 mm       3.9 mm
======== ============ ============

The partition's abstract lists each of its shapes apart, so that its TopMetal1
supply pins stay open to the top's straps, and the top's router uses the gaps
between them. The wires keep the spacing rules to the partition's shapes,
which drc checks. Their coupling to the partition's nets is in neither level's
extraction, so the timing of those nets rests on wiring that was not
extracted together. Layout-13 removes them (see its record below).

A trial (gr-trial-1) placed routing blockages over each partition on every
layer of its abstract, open only along the edges that hold that layer's pins
(2.21 um deep), and ran the global route of layout-12's clock-tree database
with the flow's settings. Overflow rose from 23 to 1,044, with the tightest
area 178% full at the junction of the row channel and the central channel,
(1771.2, 1670.4) to (1800.0, 1699.2) um, where the taps of stages 2 and 4, the
clocks and the buffers that placement put in the row channel meet. Global
setup slack on estimates moved from +1.12 to +1.09 ns. Clearing the partitions
therefore needs a placement and a channel plan made with the blockages in
place, not a change to the route stage alone.

clean-2: make signoff in the project's place, with the top's extra rules
-------------------------------------------------------------------------

clean-2 is ``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=8`` at commit 921f761
in the project's own checkout, with the build folder emptied. It rebuilt both
levels and ran the sign-off command on each with --record, the partition's
run (sof-stage-5) before the top's (sof-top-12), so the top found the
partition's passing run and took it as a black box. Every check ran, the
locked limits included::

    SIGNOFF PASS jd_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 4866 s
            note: black boxes, not checked inside: jd_stage (passed in .../build/signoff/jd_stage/report.json)
    SIGNOFF PASS jd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's drc ran the kit's main and extra rules, which sof-top-10 had left
out. Both runs wrote their figures to runs/signoff.csv, and the file came out
unchanged: setup +0.863 ns and hold +0.137 ns at the top, +0.349 ns and
+0.099 ns in the partition, 285.19 mW for the block. The project's own checks
passed on the same layouts, with flat setup +0.251 ns and flat hold +0.114 ns.

layout-13: the top's wires kept to the channels
-----------------------------------------------

gr-trial-2 took layout-12's grid database through placement, the clock tree
and global routing with the partitions blocked from placement on, at four
threads, with one change at a time. Overflow is the global router's total,
and the tightest area its fullest 28.8 um square:

===== ============================================= ======== =====================
try   change                                        overflow tightest area
===== ============================================= ======== =====================
base  layout-12's flow, partitions open             23       (3312, 101) 112%
A     obstructions over the partitions              309      (1771, 1670) 135%
B     A, central channel open to repair             378      (1814, 1627) 135%
C     B, no diodes on pin-to-pin links              198      (1454, 58) 122%
D     A, no diodes on pin-to-pin links              425      (3312, 101) 118%
E     C, Metal2 cut further in the channel          925      (3226, 101) 120%
F     C, Metal2 reserve 30% outside the band        25       (3226, 115) 125%
G     F, channel as a soft keep-out                 52       (2779, 101) 113%
===== ============================================= ======== =====================

Three causes came out of the routes' guides. In A every tap's first buffer
stood in the row spot west of the central channel (55 of its 73 cells), so 36
taps ran east through the junction and down the channel, and the junction's
horizontal layers overflowed (Metal3 209). In B those buffers moved into the
channel, but the diodes of u_stage4's ``up_`` pins, which face the switched row
channel and its missing rows, were legalized 50 to 90 um away in the channel,
and 111 nets, among them the stage 3 to 4 link, crossed the channel at
y = 1640 um. With those diodes gone (C) the channel ran full along its length,
one track over per 7.2 um cell on Metal2, whose 65% reserve was set for the
band. A region cut only reduces a layer further (E), so F keeps 30% on Metal2
by default and cuts the band by half again. G gives the same result with the
channel as a soft keep-out from the floorplan, which global placement honours
(81 cells in the channel, all repeaters, ties and diodes, as in C).

The full flow then took four tries, each in a build folder of its own:

===== =================================================== ==========================================
try   flow                                                result
===== =================================================== ==========================================
1     G with whole-edge open strips                       router 10 violations, ECO 6
2     strips also on the layers next to the pins' layer   0 violations, electrical 25 of 28
3     2, capture flops set under their SRAM pins          0 violations, 14 checks of a partial run
4     3, openings only at the pins, 1 um wider            0 violations, no top wire passes through
===== =================================================== ==========================================

Try 1 left six Metal4 spacing markers at dn_data[5] of u_stage1 and u_stage2,
where the router reports that an obstruction takes the tracks. Layout-12 had
reached that pin through Metal5 inside u_stage1, so try 2 opens the layers on
either side of a pin's layer in the same strips. Try 2 failed sign-off's
capacitance limit at u_resp0.u_macro/A_DOUT[31], 64.24 fF against 64 fF,
where layout-12's worst was 59.19 fF (A_DOUT[9]). The capture flop of that
pin stood 231 um along the SRAM's edge, with a repair buffer before it. Try 3
sets under its pin every flop that is the only load of an SRAM output (384 of
them), and
the flow's worst SRAM output load fell to about 10 fF. Whole-edge strips still
let 1.85 mm of 16 nets run along the partitions' channel edges (try 3), which
try 4 closes by opening each layer only at the pins. The partial sign-off
runs of tries 2 and 3 (``--only`` with their own --out, in a second checkout
whose build folder held no run of the partition) passed placement, structure,
grid, antenna, equiv, parasitics, corners, slack, clocks, power, routing,
macros and ir on try 3. Their lvs stopped because that folder held no passing
run of the partition, and their power figure left the partitions out for the
same reason.

``make all`` then built layout-13 at commit 40ef5d4 with the flow's eight
threads. Its top DEF is the same, byte for byte after the header, as that of
try 4 at four threads, and the partition's DEF and GDS are the same as
layout-9's. The router and the ECO stage leave no violation, and the flow's
extracted worst slack is +0.63 ns for setup and +0.12 ns for hold. The route
stage's global router reports 20 gcell edges over their reduced capacity by
50 tracks in all, each with free tracks left. The central channel holds 145
cells: 97 buffers, 32 diodes, 13 ties and 3 other gates.

=============================================== =========== ===========
figure                                          layout-12   layout-13
=============================================== =========== ===========
top wire passing through a partition            62.5 mm     none
top wire inside a partition, to its own pins    16.6 mm     0.6 mm
deepest top wire inside a partition             -           1.68 um
global overflow, settings of gr-trial-2         23          36
diodes at partition inputs                      356         175
top utilization at placement                    63.9%       62.0%
flow's setup and hold at the end (ns)           +0.85 +0.12 +0.63 +0.12
worst SRAM output load at sign-off              59.19 fF    9.05 fF
=============================================== =========== ===========

The project's own checks passed on layout-13 (own-9), with flat setup
+0.251 ns at the slow corner and flat hold +0.114 ns at the fast one, and CI
from a fresh clone of 40ef5d4 closed with "28 passed, 0 failed, 0 failed as
listed in signoff/pending" in about 15 minutes (ci-9).

sof-top-13, the top's command by hand after ``make all``, was stopped after
26 checks. Its lvs gave an error, "nothing shows that this macro is clean",
and its drc decks held 10 to 14 GB each, because they checked the partitions
inside the top. ``make all`` had rebuilt the partition (common.tcl, which
both levels source, had changed), and although its files came out the same,
they were newer than sof-stage-5's passing run, so the command no longer took
that run as the partition's. ``make signoff`` runs the partition first and
never meets this. sof-stage-6 then signed the partition off again and
sof-top-14 the top:

::

    SIGNOFF PASS jd_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  lvs          13 of 13 items passed, 1950 s
    PASS  ir           3 of 3 items passed, 2277 s
    PASS  drc          3 of 3 items passed, 4472 s
            note: black boxes, not checked inside: jd_stage (passed in .../build/signoff/jd_stage/report.json)
    SIGNOFF PASS jd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's figures are those of sof-stage-5. The top's, written to
runs/signoff.csv, against sof-top-12 on layout-12:

============================== ============ ============
figure                         sof-top-12   sof-top-14
============================== ============ ============
setup, slow corner             +0.863 ns    +0.885 ns
hold, fast corner              +0.137 ns    +0.141 ns
static IR drop VSS             0.69%        0.70%
static IR drop VDD             0.36%        0.39%
static IR drop VDD_SW          0.32%        0.32%
power in the workload          285.2 mW     285.6 mW
wire length                    3.123 m      3.079 m
worst SRAM output load         59.19 fF     9.05 fF
============================== ============ ============

VSS's worst point is now a clock buffer in the central channel
(clkbuf_7_2__f_clk at 1820.6, 1810.3 um), 8.42 mV below the taps.


layout-14: the central channel's foot cleared
---------------------------------------------

Layout-13's global route ended with 52 tracks over the router's reduced
capacity on 24 gcell edges after repair (50 on 20 before it), every edge with
free tracks. The route stage's congestion report, which lists each edge over
its reduced capacity, put 37 of the first 50 in the central channel's foot,
the gcell row from 633.6 to 640.8 um that straddles the partitions' south
edge at 638.82 um, across the channel from x = 1800.0 to 1828.8 um::

    Vertical capacity:14 usage:25 congestion:11   (1800.0, 633.6) - (1807.2, 640.8)
    Vertical capacity:10 usage:21 congestion:11   (1807.2, 633.6) - (1814.4, 640.8)
    Vertical capacity:17 usage:26 congestion:9    (1821.6, 633.6) - (1828.8, 640.8)
    Vertical capacity:11 usage:18 congestion:7    (1814.4, 633.6) - (1821.6, 640.8)

The rest were single tracks at the partitions' side pins in the channel
(y = 1137 to 1166 um) and in the band. The global guides of the 84 nets that
cross the foot's north edge gave two causes.

1. The band's Metal2 region cut (50% on top of the layer's 30%) reached the
   foot's gcell row, because it ran up to the partitions' edge. It halved
   Metal2 in the one row where the taps, the clock branches and the controls
   of the central channel turn into the band. Cutting only to 612 um on the
   same clock-tree database took the first overflow from 50 to 14 tracks.
2. The tap bypass region spanned the whole hub, from stage 1's link pins
   (x = 1714.9 to 1780.2 um) to stage 4's output pins, over the twelve rows
   under the partitions. The diodes of 21 of stage 1's ``up_`` pins found no
   room under their pins and were legalized into the channel at
   x = 1804 to 1814 um, y = 639 to 654 um, so 20 of the link's nets climbed
   the foot and came back down to their pins.

Both were mended at their cause (commit b374ae6). The region now starts one
row height east of stage 1's link pins, where it still holds its 72 cells
under the channel's foot, and the band's cut ends at the pin edge of the SRAM
row under the partitions (514.08 um), so the hub's top rows and the foot keep
the channels' Metal2 reserve. No diode stands in the channel any more (79
diodes at stage 1's pins, none between x = 1800 and 1831 um).

Each attempt was judged by the route stage's global route, first on the
clock-tree database it changed and then after the stage's repair, at four
threads. Figures are tracks over the reduced capacity, on that many edges:

====================================================== ============= ============= ===========================================
attempt                                                first route   after repair  where the rest stood
====================================================== ============= ============= ===========================================
layout-13                                              50 on 20      52 on 24      channel foot 37, side pins, band
band cut ends at 612 um                                14 on 11      -             foot 10, side pins 3, band 1
band cut ends at 626.4 um                              33 on 25      -             foot 14, side pins 13
hub left out of the band cut                           22 on 17      -             foot 11, band 6
link flops set under stage 1's pins                    138 on 45     -             foot and channel up to 670 um (rejected)
1. bypass region off the link pins, cut ends at 612    8 on 7        10 on 10      side pins 5, band 3
1. the same, cut ends at the SRAM row's pin edge       11 on 11      10 on 10      band strap columns, side pins
2. 1 at 612 um, Metal2 reserve 20% outside the band    4 on 4        10 on 10      band strap columns, side pins
3. 1 at 612 um, no clock rule on 26 channel clock nets 14 on 14      -             band strap columns
====================================================== ============= ============= ===========================================

Attempt 1 is the layout. Attempt 2 gave the channels the same Metal2 reserve
as Metal4, since they hold only repeaters, ties and diodes, and attempt 3 took
the non-default rule (double spacing) off the clock nets in the channel,
where ten of them cross the side pins' rows. Neither lowered the overflow
after repair, so neither was kept. What stands after attempt 1 is one track
on each of a few edges, and those edges lie at TopMetal1 strap columns
(x = 698, 763, 2131 to 2145 um) or at the partitions' side pins. At a strap
column the grid's via stacks from the Metal1 rails to TopMetal1 take about
four horizontal tracks in every gcell (capacity 19 to 20 against 24 beside
it), and in the channel the pair of straps takes ten vertical tracks in each
of the two middle gcell columns. Narrower stacks would free them, at the cost
of the rails' via resistance and so of the static IR drop, which sign-off
would have to judge; that was not tried.

``make all`` then built layout-14 at commit b374ae6. The route stage
reports::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

The congestion report lists nine of those edges: five horizontal ones at
TopMetal1 strap columns in the band (x = 763 and 2131 to 2145 um), one track
over each, and four vertical ones across the central channel at the
partitions' side pins (y = 1137.6 to 1144.8 um), one of them two tracks over. The router and the ECO stage end with no violation, and the flow's
extracted worst slack is +0.63 ns for setup and +0.10 ns for hold. Global
overflow is therefore not zero, and the README lists it as a miss.

A second build wrote the partition's timing views from the flow's extraction
scaled by 1.12 at slow and 0.88 at fast (commit f252d6a), as sign-off scales
its own. Its top routed with 3 tracks over on 3 edges, but the slow view's
minimum period on clk came out at 8.015 ns, and a timing run of the top's
sign-off command (``--only timing``) failed::

    FAIL  slack        67 of 69 items passed, 246 s
            fail min_period/func4/slow_1p08V_125C: -0.015191 ns (at least 0), u_stage1/clk; 4 of 4 endpoints miss

The path behind that period, u_control.step_code[16] to
``g_lane[3].u_lane.g_sum[0].sum_imag[20]``, has +0.158 ns on sign-off's slow
extraction and +0.059 ns on the flow's scaled one. The flow's extraction
carries about 4% more capacitance than sign-off's (410 against 394 pF over
the partition's nets, same rules and via resistances), and the model's
minimum period takes no common-path credit (0.083 ns on this path). The views
went back to the nominal wires (commit d0c2fb8), so layout-14 is the first
build, and the top's sign-off sees the partitions' clock-to-output at slow
about 0.065 ns short (runs/timing_model.rst). Flat timing, which reads
sign-off's extraction of both levels, times those boundary paths at the true
corners.

Sign-off on the kit's cell Liberty
----------------------------------

Flat timing on sign-off's slow extraction (runs/flat_timing.rst)
put the partition's worst path at +0.158 ns, where the partition's
sign-off had +0.349 ns for its worst path and +0.440 ns for this one,
u_control.step_code[16] to ``g_lane[3].u_lane.g_sum[0].sum_imag[20]``. The
same path timed alone in the partition, on the same netlist, SPEF and
constraints, gave +0.158 ns with the kit's cell Liberty
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4) and
+0.439 ns with the flow platform's copy (revision 0.1.3), which the sign-off
command reads when the configuration names no corners. The inverter
``_38731_`` on that path alone takes 0.612 ns against 0.601 ns, and the data
arrives 0.275 ns later with revision 0.1.4. Synthesis, the layout flow, the
partition's timing views and flat timing all read the kit's files, so
sign-off was judging a different library from the one the design was built
for. Both configurations now name the three corners with the kit's cell
Liberty (commit 95b05ab); the SRAMs' views, which differ only in a date
line, stay as the command takes them.

clean-3 had started on the earlier configuration and was stopped once its
partition run had passed 26 checks. timing-1, the top's timing group alone
(``--only timing``) on the kit's Liberty and layout-14's nominal views,
passed 69 of 69 items, with setup +0.579 ns at slow (``u_builder.token[6][1]``
to ``u_builder.energy[20]``), hold +0.109 ns at fast and min_period +0.251 ns.

clean-4: make signoff from a clean clone, on layout-14
-------------------------------------------------------

clean-4 is ``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit 9cd34b8, with an empty build folder. It rebuilt both levels
(layout-14 for the top, the partition's layout-9 unchanged), ran the sign-off
command on the partition (sof-stage-7) and then on the top (sof-top-15), both
with --record, ran the project's own checks beside them, and flat timing and
the timing-view check after them. make ended with status 0::

    SIGNOFF PASS jd_stage: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2908 s
            note: black boxes, not checked inside: jd_stage (passed in .../build/signoff/jd_stage/report.json)
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS jd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both configurations read the locked limits, with the outline goals
(``die_area_um2`` 1,812,912 um2 against 1,815,000 and 9,953,087 um2 against
9,960,000), and the kit's cell Liberty. The top's DRC ran the kit's main and
extra rules. The own checks that the run made::

    22 passed, 0 failed                      (floorplan check, jd_stage)
    25 passed, 0 failed                      (floorplan check, jd_top)
    TAPS PASS
    RAILS PASS
    bench: 12 runs pass, RTL checkers included
    SHIFT PASS                               (every chain at both levels)
    XSIM PASS: 10 control outputs known in 2540 cycles   (RTL and netlists)
    DOMAIN-OFF PASS: 9 outputs of jd_top known in 36068 cycles
    flat jd_top func4 slow: setup WNS 0.158 TNS 0.000, hold WNS 0.210 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.977 TNS 0.000, hold WNS 0.083 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 5828 arcs compared, 70 view-only, 8 flat-only: PASS

The port-clock report and the flat runs of func2 and shift passed as well.
``make flat-timing-bad timing-model-check-bad`` in the same build then saw
each check refuse its spoiled inputs, and ``make handoff`` wrote the hand-off
set with its manifest.

================================ ============ ============ ============ ============
figure                           sof-stage-6  sof-stage-7  sof-top-14   sof-top-15
================================ ============ ============ ============ ============
layout                           layout-9     layout-9     layout-13    layout-14
cell Liberty at sign-off         platform     kit          platform     kit
setup, slow corner               +0.349 ns    +0.159 ns    +0.885 ns    +0.579 ns
hold, fast corner                +0.099 ns    +0.083 ns    +0.141 ns    +0.109 ns
static IR drop, worst rail       0.088%       0.090%       0.70% VSS    0.71% VSS
power in the workload            60.6 mW      61.3 mW      285.6 mW     289.2 mW
worst SRAM output load           -            55.73 fF     9.05 fF      10.22 fF
mutants, control mutants         26/30, 19/20 26/30, 19/20 26/30, 18/20 26/30, 18/20
lines and branches covered       99.7, 99.6%  99.7, 99.6%  99.1, 99.1%  99.1, 99.1%
================================ ============ ============ ============ ============

The lower slack of both levels comes from the cell Liberty, not the layout:
the partition's files are those of layout-9, and its worst path is the one
that the kit's revision makes 0.28 ns slower (above). At the top, VDD drops
0.39% and VDD_SW 0.32%. The figures of sof-stage-6 and sof-top-14, and of the
step-by-step runs before them, are superseded by these.
