Top floorplan at 62% utilization
================================

The top stood at 46% utilization at the floorplan and 49% placed, with a
band of 700 um that the partition's shape had been sized for. These runs
brought it to its target of 62% with a global route free of overflow,
while the partition stays at 63%, the die at 1.3:1 and the channels at
30 um. Both levels were synthesized from the same RTL for every run (36,303
cells in the partition, 39,955 in the top), and the partition was taken
through routing to its views whenever its shape changed. The top was judged
at placement and global route only. The global route was run on the placed
database and on the one after the clock tree, with the layer reserves of the
route step (65% of Metal2, 50% of Metal3, 15% of Metal4 and Metal5), and the
figure given is the router's total overflow in tracks. No detailed route of
the top was run.

Partition shape
---------------

At 1.3:1 a wider and lower partition makes the die wider and therefore
taller, and the band grows with it. The band that holds the top's cells at
62% is lower than 700 um, so the partition became narrower and taller. The
old floorplan also counted the channels, the north margin and the row channel
of the switched domain as free area, although the last one never takes top
cells. Once the channels are kept out (see below), the band alone must hold
the cells, and the partition sized for a band of 610 um gives the top 61.6%
after the floorplan widens the die by 19.20 um on the west. The partition at
1,749.12 x 1,024.38 um stays at 63.0% (66.2% placed) and routed with no
violations, with 0.41 ns of setup slack and 0.14 ns of hold slack at the slow
corner.

Cause of the overflow
---------------------

With the old three stacks at 62% (partition 1,736.16 x 1,031.94 um, band
570.78 um) the route overflowed by 9,471 tracks at placement and 8,030 after
the clock tree. The congestion map showed four sources.

- The channel between u_resp0 and u_resp1 and the one between u_input0 and
  u_input1 were closed at top and bottom by SRAMs. Every signal of the upper
  SRAM and the logic placed in the channel had to leave sideways through it.
- The plain channel between the input stack and the second stack carried all
  vertical traffic of the west stacks.
- The west pins stood behind the input stack, which filled the band's west
  edge.
- The band was full, so global placement spread 4,017 top cells into the
  central channel, the row channel and the north margin, among them 1,105
  flops of the matched filter. The placed slack of clk fell to -7.10 ns, and
  repair buffers raised the placed utilization to 67.8%, above the check's
  limit of 66%.

Fix
---

The SRAMs now stand side by side in tiers, so that every pin channel opens
onto the band's logic. The input tier stands at the south edge by the ``smp_``
pins, the estimates under stage 1 beside the hub, the response tier under
stage 4 and the output SRAMs as a stack at the east end. The matched filter
then has an area as high as the band between the response tier and the hub,
where its horizontal demand had sat at the capacity of Metal3 and Metal5 in a
corridor 275 um high. The channel under the output stack is 24 rows high for
the output buffer, and a plain channel east of the stack joins its two pin
channels. The channels and the north margin are kept out for top cells except
three spots for the buffers of the links between partitions and for the
clamp. Without those spots placement repair legalized the links' buffers
into the band, which drew the links down the central channel and left hold
at -1.93 ns after the clock tree.

Lines from the reports of the last run:

.. code-block:: text

   die 3567.36 x 2740.50 um, aspect 1.302
   core 3547.20 x 2717.82 um, band 616.14 um high
   partition 1749.12 x 1024.38 um, channels 29.76 um across and 26.46 um between rows
   hub 1692.81 to 1893.75 um, west strip widened by 19.20 um
   cell area 868051 um2 with scan flops, free band 1410123 um2, utilization 61.6%
   pass: utilization 65.2% of 1412651 um2, at most 66.0%
   pass: hub 1693 to 1894 um free of SRAMs ()
   pass: south edge smp_ 776-824, est_ 1364-1396, sym_ 3093-3157 um
   24 passed, 0 failed

Before and after
----------------

Both columns were run on the same netlists. Utilization is the check's
figure, the cells over the rows that no keep-out covers, with the
synthesized cells (scan twins counted) at the floorplan and the placed cells
after placement.

========================================= ====================== ======================
figure                                    before                 after
========================================= ====================== ======================
partition die                             1,782.24 x 1,005.48 um 1,749.12 x 1,024.38 um
partition utilization, floorplan / placed 63.0% / 66.3%          63.0% / 66.2%
top die                                   3,614.40 x 2,778.30 um 3,567.36 x 2,740.50 um
aspect                                    1.301                  1.302
band height                               691.74 um              616.14 um
top utilization, floorplan                46.5%                  61.4%
top utilization, placed                   49.3%                  65.2%
top cells outside the band, placed        939                    212
overflow at placement                     716                    0
overflow after the clock tree             189                    0
placed WNS, clk, slow corner              -0.96 ns               -0.32 ns
placed WNS, all groups, slow corner       -12.47 ns              -12.48 ns
floorplan check of the top                24 passed              24 passed
========================================= ====================== ======================

The worst placed path in both runs is the path delay from scan_mode to
scan_out[3] (a maximum delay of 8 ns against an output delay of 20 ns on
ring_clk), which the floorplan does not change. The 212 cells outside the band stand in the three
open spots: 126 buffers, the clamp of stage 3's up_ready, the 18 flops of the
tap bypass, the 18 clamps of stage 4's tap and 49 other cells. The placer
puts the tap bypass where the taps of stages 2 and 4 meet.

Attempts
--------

Overflow is given at placement and after the clock tree. Every run from run 2
on passed the floorplan check.

=== ============================================== =========== ============ ==========
run change                                         placed util overflow     placed clk
=== ============================================== =========== ============ ==========
0   old stacks, partition shaped for 62%           67.8%       9,471/8,030  -7.10 ns
1   tiers, no SRAM over another                    66.9%       457/895      -1.09 ns
2   channels and north margin kept out, band-only  65.2%       71/91        +0.18 ns
    utilization, partition 1,749.12 x 1,024.38 um
3   output channel of 24 rows                      65.3%       138/96       -0.37 ns
4   output SRAMs as a stack at the east end        65.1%       99/96        -0.01 ns
5   plain channel east of the output stack         65.2%       5/8          -0.39 ns
6   estimates east of the hub                      65.2%       14/126       -0.19 ns
7   response tier beside the hub                   65.2%       14/9         -0.27 ns
8   output stack channels of 12 rows each          65.2%       98/109       +0.30 ns
9   band 3.78 um higher (61.1% at the floorplan)   64.7%       10/5         -0.23 ns
10  input tier at the south edge, estimates under  65.5%       0/7          +0.14 ns
    stage 1
11  spots for link buffers in the row channel,     65.1%       0/2          -0.06 ns
    north margin and at the clamp
12  row channel spot twice the pin group           65.0%       0/0          -7.01 ns
13  as 12, spots also soft placement blockages     65.0%       2/2          +0.12 ns
14  tap bypass flops fixed at the channel's foot   65.1%       15/15        -0.21 ns
15  row channel spot 175 um long                   65.1%       1/4          -15.71 ns
16  row channel spot ending at the partitions      65.2%       0/0          -0.32 ns
=== ============================================== =========== ============ ==========

Runs 6 to 9 were undone. Run 10 moved the input data onto the band's lower
rows, away from the response traffic under the response tier, and cleared
the placed route, but the links' buffers landed in the band and hold failed
by 1.93 ns after the clock tree. From run 11 on hold is met after the clock
tree (+0.11 ns). A larger row channel spot (runs 12 and 15) drew parts of the
output buffer's symbol conversion to the die's centre and broke placed
timing, and the spot that ends at the partitions' east edge (run 16) is the
one kept. Two grids were tried on run 5 to confirm the cause of its last
overflow. With every second TopMetal1 pair of the band left out the route
fell from 5/8 to 1/2, and with the pairs split to half a pitch it stayed at
6/11, so the via stacks from Metal1 to TopMetal1 take the last tracks. Neither
grid was kept, since the grid's static drop has not been analysed.

Not checked
-----------

The router reaches zero overflow only with its last resort of routing upper
layers off their tracks. Its first pass, on the tracks alone, leaves 8 tracks
at placement and 10 after the clock tree, against 2,295 and 2,304 before. The
top was not detail-routed. The placed slack of clk is -0.32 ns and -1.24 ns
after the clock tree, where the old floorplan reached +0.17 ns, and the top's
setup has not been closed in the route step. The static drop of the top's
grid with the new band is not analysed, and neither level was signed off.
