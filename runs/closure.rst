Closure of both levels: ECO stage, sign-off findings and their fixes
=====================================================================

This record covers the runs from the first routed layouts to the layouts
that went to a full sign-off run at both levels. Slack is at the slow corner
for setup and the fast corner for hold, in ns, from the flow's extraction at
the nominal capacitance unless marked as sign-off's.

Both corners and the ECO stage (stage-eco-1)
--------------------------------------------

The routed partition of ci-3 read -0.41 ns after extraction, on paths that
the repairs had judged on placement estimates (stage_id to
``u_decision.weight``, ``u_update.difference`` to ``u_status.saturations``,
with weak drivers on long wires). Hold was repaired at the slow corner only.
Every layout step now reads the slow and fast libraries, and a new stage,
5_eco, repairs the routed database on extracted wires with the router's own
repair and routes only what changed. On the same routed partition it took
setup from -0.65 ns (extracted before repair) to +0.10 ns and cleared 439
pins over their slew or load limits, in about three minutes.

First full sign-off of the partition (signoff-stage-1)
------------------------------------------------------

On that layout the sign-off command passed lock, design, size, structure,
placement, grid, antenna, crossings, equivalence, bench, parasitics, corners,
routing, power (60.3 mW), LVS, IR drop (0.084%), RTL and macros, and failed:

- electrical: 57 pins at up to 1.083 ns of slew against 1.0 ns at the slow
  corner, and 25 inputs (ring_in_data and others) that met logic with no
  buffer;
- slack: setup -0.032 ns at the slow corner (u_input's FIFO read pointer to
  ``u_input.g_ring[0].gain_ring[15][0]``), where the flow read +0.10 ns;
- gatesim: every run of the bench on the netlists failed at 4 ns from a
  random start (the bench judged outputs before the first reset had acted);
- drc: 260 markers of NW.b1 along the top edge of u_resp0;
- mutants: 25 of 30 in the partition's own draw;
- record: no row in runs/signoff.csv yet.

The sign-off command extracts the slow corner with 1.12 times the nominal
capacitance. The repairs now keep 15% of every slew and load limit, the routed
repair aims at 0.2 ns of setup, and placement buffers every port. The bench
now waits for the first reset to act, the n-well rule got a free row above
every SRAM, and the mutants record tells how the draw reached 26.

Routing time of the partition
-----------------------------

With the new margins the partition's detailed route stalled at 57 violations
after 40 minutes. The cause and the fix, a soft blockage over each pin
channel's spare rows, are in ``channel_congestion.rst``. Afterwards the whole
partition, from floorplan to its views, took under three minutes.

================ ======== ========= ======== ======== ==================== =======
run              commit   level     setup    hold     router violations    time
================ ======== ========= ======== ======== ==================== =======
stage-eco-1      ff293fd  jd_stage  +0.10    +0.10    0                    25 min
layout-2         3260b80  jd_stage  +0.22    +0.12    0                    2 min
layout-2         3260b80  jd_top    +0.74    +0.14    1                    8 min
layout-3         f2c0eeb  jd_top    +0.24    +0.13    0                    8 min
layout-4         912b96b  jd_stage  +0.25    +0.11    0                    2 min
layout-5         d3ba2df  jd_top    +0.51    +0.13    0                    8 min
layout-6         0044c20  jd_top    +0.44    +0.13    0                    7 min
================ ======== ========= ======== ======== ==================== =======

Times are the whole flow of the level with eight threads. The one violation
of layout-2 was Metal3 spacing where the clock net, routed with the tree's
wider rule, reached u_stage2's clk pin between neighbours 0.84 um apart; the
controls now stand 3.36 um apart.

Second sign-off of the partition and first of the top
-----------------------------------------------------

The second run of the partition (signoff-stage-2, layout-4) passed
electrical and slack in every mode and corner. The first run of the top
(signoff-top-1, on layout-4's top) passed slack in all 69 items with the
partition's timing views, grid, antenna, coverage, parasitics and corners, and
found three faults:

- electrical: u_stage2's tap_data at 1.27 ns of slew. The tap bypass's
  multiplexers, which carry no name after synthesis, stood partly in the north
  margin and partly in the band, so both taps ran a millimetre north and back.
  The floorplan now holds them, found as the gates between the taps and the
  bypass registers, in a region over the hub with the registers and stage 4's
  tap clamps. The taps' first buffers now stand beside their pins.
- lvs: u_stage3 and u_stage4 (R180) lay one partition width and height away
  from their places in the GDS. A first fix, an explicit ORIGIN in the
  abstracts, rested on a test that had also changed the LEF's path, and
  layout-5's GDS was as wrong as before. The cause was the path: the DEF
  reader looks for a relative LEF path beside the DEF, found no abstract of the
  partition and said so only in a warning, and then turned the R180 instances
  about their corners. The GDS merge now gets absolute paths, and the ORIGIN
  line is gone again.
- crossings: rst_n and ring_rst_n reach the partitions' reset pins, which are
  no flip-flops. Each partition releases its resets through its own
  synchronizer, which its own sign-off checks, and the top now lists those
  pins with that reason.

The run was stopped after these results, since its GDS was wrong, and the top
was built again as layout-5, whose own sign-off run found the same GDS fault
and also four antenna faults at u_stage1's inputs (Metal4 ratios of 216 to 315
against 200, where the router's own check had found none). Layout-6 has
absolute paths in the GDS merge and an antenna diode beside each of the 356
partition inputs.
