Integration notes
=================

These notes are for the chip team that places jd_top beside the antenna front
end, the channel estimator, the decoder, the power controller and the settings
ring. The arithmetic is in :doc:`specification`, the ports and registers in
:doc:`interface`, and the floorplan and grid in :doc:`implementation`.

The block
---------

jd_top is the uplink joint detector of a TD-SCDMA base-station baseband in
IHP SG13G2. For each data field it takes the samples and the channel
estimates, and it returns the field's soft symbols to the decoder. The top
level builds each code's combined response and makes the first decisions
by matched filter. Four instances of the hardened partition jd_stage,
u_stage1 to u_stage4, refine them. u_stage3 and u_stage4 stand on the
switched rail VDD_SW, which the power controller cuts when a slot carries
eight codes or fewer. The block then runs every field with two stages.

The block is delivered as a hard macro. Its die is 3,597.12 x 2,766.96 um
(aspect 1.300), with the long side south, and its core is 3,576.96 x
2,744.28 um. Positions below are in the block's R0 frame, in um from its
lower-left corner. The four partitions, each 1,756.80 x 1,031.94 um, stand in
two columns above a band of 627.48 um that holds the top's logic and seven
SRAMs:

========== ==================== =========== ========
instance   lower-left corner    orientation supply
========== ==================== =========== ========
u_stage1   43.68, 638.82        R0          VDD
u_stage2   43.68, 1,697.22      R0          VDD
u_stage3   1,830.24, 1,697.22   R180        VDD_SW
u_stage4   1,830.24, 638.82     R180        VDD_SW
========== ==================== =========== ========

The block routes on Metal1 to TopMetal2. Its abstract obstructs every layer
from Metal1 to TopMetal2 with the block's own shapes, each kept apart. The
block's extraction and sign-off saw no chip wiring above it.

Pins
----

Signal pins stand on the south and west edges only. The north and east edges
carry none. Each pin is 0.30 um wide and reaches 2.00 um in from the die
edge. A position is the pin's centre along its edge.

======= ========= ======= ===== ==== ======================== =========================
edge    group     layer   pitch pins first pin                last pin
======= ========= ======= ===== ==== ======================== =========================
south   ``smp_``  Metal4  0.96  51   smp_valid, x 775.68      smp_data[47], x 823.68
south   ``est_``  Metal4  0.96  35   est_valid, x 1,363.68    est_data[31], x 1,396.32
south   ``sym_``  Metal4  0.96  67   sym_valid, x 3,122.88    sym_data[63], x 3,186.24
west    control   Metal3  0.84  34   clk, y 310.80            scan_out[3], y 338.52
======= ========= ======= ===== ==== ======================== =========================

On the south edge the three streams follow each other from west to east in
the order agreed with the neighbouring blocks: samples from the front end,
estimates from the channel estimator, symbols to the decoder. Each group is
centred under the SRAMs that it serves. Within a group the pins run from west
to east as valid, ready, last, then the data bits from bit 0 upward.

The west edge holds the clocks, resets, ring, power control and scan pins
within the band, from south to north: clk, rst_n, ring_clk, ring_rst_n,
ring_in_data[0] to [7], ring_in_valid, ring_out_data[0] to [7],
ring_out_valid, pwr_off_req, pwr_off_ack, scan_en, scan_mode, scan_in[0] to
[3] and scan_out[0] to [3].

Supplies and feed taps
----------------------

VDD feeds the top, its SRAMs, u_stage1 and u_stage2. VDD_SW feeds u_stage3
and u_stage4, and VSS is shared by both. The three nets enter only at sixteen
feed taps on TopMetal2, which are the supply pins of the abstract. Each tap is
20 um long and 8 um high, a piece of a TopMetal2 strap, which runs west to
east at a pitch of 64 um. Over the right column the straps carry VDD_SW and
VSS, and elsewhere VDD and VSS. A partition has two taps of its own rail, at a
quarter and three quarters of its width, and one VSS tap at its middle. The band has two VDD and two VSS taps at a quarter and
three quarters of the die's width.

======== ========== ========================================
net      over       tap centres (x, y)
======== ========== ========================================
VDD      band       (899.28, 315.34), (2,697.84, 315.34)
VDD      u_stage1   (482.88, 1,147.34), (1,361.28, 1,147.34)
VDD      u_stage2   (482.88, 2,235.34), (1,361.28, 2,235.34)
VDD_SW   u_stage4   (2,269.44, 1,134.82), (3,147.84, 1,134.82)
VDD_SW   u_stage3   (2,269.44, 2,222.82), (3,147.84, 2,222.82)
VSS      band       (899.28, 347.34), (2,697.84, 347.34)
VSS      u_stage1   (922.08, 1,179.34)
VSS      u_stage2   (922.08, 2,267.34)
VSS      u_stage3   (2,708.64, 2,254.82)
VSS      u_stage4   (2,708.64, 1,166.82)
======== ========== ========================================

A TopMetal1 trunk in the east margin, from x 3,589.04 to 3,593.64, joins the
VDD_SW straps of both switched partitions, so VDD_SW is one net inside the
block. The chip connects every tap. Sign-off fed the grid at these points
alone, as ideal supplies, and measured a static drop from the taps to
the partitions' pins of 0.53% on VSS, 0.32% on VDD and 0.23% on VDD_SW
against the top's limit of 1.0%. Inside a partition the drop is 0.061%
against 0.6%. In the workload the block draws 217.2 mW, of which each
partition takes 45.00 mW, so the switch of VDD_SW carries two partitions. The
chip's own drop to the taps adds to these figures.

Clocks
------

clk is the core clock at 125 MHz and ring_clk the ring clock at 20 MHz. The
two are asynchronous, and no phase relation between them is needed. In shift
both run at 25 MHz from the tester. The views assume an uncertainty of
0.25 ns for setup and 0.05 ns for hold on both clocks. Inside the block the
clock trees reach the registers with a mean arrival of 3.30 ns on clk and
2.25 ns on ring_clk at the slow corner, and 1.38 ns and 0.99 ns at the fast
one.

Every port budget counts from the clock at the block's own register, taken at
the register whose clock arrives nearest that mean. A figure is the time that
the chip may spend outside the block: for an input, from the clock edge to the
pin, and for an output, from the pin to the capturing register. Inputs are
timed with an ``sg13g2_buf_2`` driver, outputs with a load of 20 fF, and hold
with no delay outside.

======================================================================================= ======== ========== =====
ports                                                                                   clock    functional shift
======================================================================================= ======== ========== =====
smp_valid, smp_last, smp_data, sym_ready, scan_in[0] to [2]                             clk      3.2 ns     16 ns
est_valid, est_last, est_data, pwr_off_req                                              clk      3.6 ns     16 ns
smp_ready, est_ready, sym_valid, sym_last, sym_data, pwr_off_ack, scan_out[0] to [2]    clk      4.0 ns     16 ns
ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_in[3], scan_out[3]     ring_clk 20 ns      16 ns
======================================================================================= ======== ========== =====

rst_n, ring_rst_n, scan_en and scan_mode have no budget. The derivation of
every figure and the exceptions are in :doc:`constraints`.

Resets and the streams
----------------------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Each is
active low and may be asserted at any time, alone or together. Assertion acts
at once. Release passes a two-flop synchronizer in the top and in each
partition, so the clock of that domain must run for the release to take
effect. While a reset is asserted, and until its release, no port of its
domain accepts a transfer: ready and valid outputs are low and the ring
output carries no valid beat. No transfer is accepted before the third
rising edge of the domain's clock after its reset rises. On the streams the
ready outputs show the first cycle that takes one. The ring master sends its
first beat no earlier than the fourth rising edge of ring_clk after ring_rst_n
rises, since a release close to an edge is taken one edge later. ring_clk may
stop while ring_rst_n is held low. A field whose estimate header is accepted
meanwhile waits until the ring domain is released, and takes the reset
settings. A power-down waits in the same way, and after a core reset the next
estimate header is taken only once ring_clk has run for two cycles.

A core reset alone clears the datapath, every field in the block and the
status counters, while the ring keeps running and the settings stay. A ring
reset alone returns the settings to their reset values, while the datapath
keeps running. The full behaviour under each reset is given in
:doc:`interface`.

Every stream is a valid/ready pair on clk. A field is 367 sample words, a
header and 256 estimate words, and 176 symbol words to the decoder, with the
last flag on the final word of each. The streams carry no field number. The
block pairs the f-th sample field since the core reset with the f-th estimate
field since that reset, and sends the fields to the decoder in that order.

After a core reset the sample source and the estimate source must both resume
at the first word of the same field, and the first field after the reset must
be a new field on both streams. A source that resumed one field ahead would
pair every later field with the wrong estimates. A front end that holds part
of a field when the reset comes drops the rest of that field. The decoder
likewise drops a field whose last word had not arrived when the reset came,
because the block does not complete it. A ring reset alone does not touch the
streams.

Settings ring
-------------

The ring is a chain of nodes on ring_clk with an 8-bit data path and a valid
bit. A frame is three consecutive valid beats, and frames may follow each
other without a gap.

===== =====================================================================
beat  fields
===== =====================================================================
0     [4:0] node address, [5] acknowledge, [7:6] operation (1 read,
      2 write, 0 and 3 pass unchanged)
1     register address
2     write data, or the read value once acknowledged
===== =====================================================================

Inside jd_top the ring runs from ring_in through five nodes to ring_out. Each
node registers the ring once. The block delays the ring by four ring_clk
cycles while stages 3 and 4 are bypassed and by six while they are joined.

======= ========== ======== =====================================================
address node       supply   while stages 3 and 4 are bypassed
======= ========== ======== =====================================================
16      top        VDD      answers
17      u_stage1   VDD      answers
18      u_stage2   VDD      answers
19      u_stage3   VDD_SW   frame returns unchanged, acknowledge as sent
20      u_stage4   VDD_SW   frame returns unchanged, acknowledge as sent
======= ========== ======== =====================================================

No other node on the chip's ring may use addresses 16 to 20, so the chip's
own nodes take addresses 0 to 15 and 21 to 31. A node that matches a read
frame replaces beat 2 with the register's value and sets the acknowledge bit.
On a write it writes the register and sets the bit. A node answers a frame
for its address whatever acknowledge bit it carries, so the sender sends the
bit clear. Writes to unused or read-only registers are acknowledged and
ignored, and reads of unused registers return 0 with the bit set. A frame to
address 19 or 20 while stages 3 and 4 are bypassed passes the block
unchanged: its acknowledge bit and its data beat come back as they were sent.

Every node finds frame boundaries by counting valid beats from its ring
reset. The ring master therefore sends whole frames only, because a lost beat
would misalign every later frame until the next ring reset. The block joins
or bypasses stages 3 and 4 only at a gap, a frame boundary with no valid beat
at stage 2's output for five ring_clk cycles. The master must leave such a
gap from time to time, or a power-down or power-up waits for it.

The top node holds the stage weights, the code chips and the status
registers, and each stage node its stage number and counters. The register
map is in :doc:`interface`. Software writes the code chips and the stage
weights before the estimates of the first field that must use them. A field
takes the settings that hold when its estimate header is accepted.

Power controller
----------------

The switch that cuts VDD_SW stands outside the block and belongs to the power
controller. The controller and the block use one request and one acknowledge.
The block needs the following from the controller:

- pwr_off_req comes from the clk domain. The block registers it once, without
  a synchronizer, within its input budget.
- The controller changes pwr_off_req only when pwr_off_ack has followed its
  last change, as a four-phase handshake.
- It cuts VDD_SW only while pwr_off_req and pwr_off_ack are both high, and
  keeps it off while pwr_off_req is high, even if pwr_off_ack falls during a
  core reset.
- To power up, it switches VDD_SW on, waits until the rail is stable and then
  lowers pwr_off_req.
- At power-on of the chip, VDD_SW is on and stable before rst_n is released
  with pwr_off_req low. Otherwise pwr_off_req is held high through the
  release.

Power-down runs as follows:

1. pwr_off_req rises. The block admits no new field.
2. It waits until the last stage has delivered every admitted field.
3. The ring domain bypasses stages 3 and 4 at the next gap and reports it.
4. The block isolates every output of stages 3 and 4 and holds their core and
   ring resets.
5. pwr_off_ack rises, and the controller may cut VDD_SW. Admission resumes in
   two-stage mode, and those fields are counted in a status register.

A power-down first drains the chain, which ends with the final tap beat of the
last admitted field. From the clk edge at which the top takes that beat, the
rest takes 6 clk cycles and at most 3 ring_clk cycles before the gap, and 1
ring_clk cycle and at most 4 clk cycles after it, besides the wait for the
gap. Power-up runs as follows:

1. pwr_off_req falls, after VDD_SW is stable. The block stops admission and
   drains the chain of two-stage fields.
2. It releases the core resets of stages 3 and 4, waits 16 clk cycles,
   releases isolation and asks the ring domain to join them.
3. The ring domain releases the ring resets of stages 3 and 4 and joins them
   at the next gap.
4. pwr_off_ack falls. Admission resumes in four-stage mode.

After its drain of two-stage fields, a power-up takes 20 clk cycles, its
16-cycle wait included, then at most 7 ring_clk cycles before the gap and 3
clk cycles after it. When the chain is already empty, both counts of clk
cycles start at the edge that registers the change of pwr_off_req, and are 4
for a power-down and 18 for a power-up. Each crossing takes one cycle more of
its receiving clock for a change close to an edge.

A field admitted in the same cycle in which pwr_off_req rises runs in
four-stage mode and is drained before the power-down continues. Note that
pwr_off_ack stays high through power-up until stages 3 and 4 are back in the
ring, after their resets and isolation are released, so a controller that
raised pwr_off_req again before pwr_off_ack fell would see both high with the
stages live. The four-phase rule above is therefore a requirement, and the
testbench's controller asserts it. A core reset lowers pwr_off_ack, and the
block leaves it with stages 3 and 4 isolated and held in reset. With
pwr_off_req high it then bypasses them again and raises pwr_off_ack. With
pwr_off_req low it runs the power-up, in which the ring stays joined if it
was. The block makes this choice once, a few clk cycles after rst_n rises (the
edge is given in :doc:`interface`), so a request raised after that waits until the power-up
has ended, which needs a gap on the ring if the stages are out of it.

The power intent is ``upf/jd_top.upf``. It describes PD_AON (the top,
u_stage1 and u_stage2 on VDD) and PD_SW (u_stage3 and u_stage4 on VDD_SW), the
shared VSS, and the clamps on every output of PD_SW that reaches always-on
logic. The clamps are ordinary AND and OR cells of the always-on top,
instantiated in the RTL, so the file names no isolation cell and no power
switch.

Scan
----

Every flop is a scan flop, and every clock gate takes scan_en as its test
enable. The settings of the two test controls are:

============================= ========= ======= ==============================
mode                          scan_mode scan_en use
============================= ========= ======= ==============================
func4, four stages            0         0       functional use
func2, stages 3 and 4 off     0         0       functional use, VDD_SW cut
shift                         1         1       the tester shifts the chains
capture                       1         0       the tester's capture cycles
============================= ========= ======= ==============================

scan_mode stays high for the whole of a test and low in functional use.
scan_en switches between shift and capture at the same point of the tester's
cycle as the other inputs. With scan_mode high the block forces isolation off
and releases the resets of stages 3 and 4, so every chain passes all four
stages, and VDD_SW must be on. rst_n and ring_rst_n then bypass their
synchronizers and act on every flop at once, so the tester holds them high
while it shifts. scan_out stays low while scan_mode is low, and scan_in is
ignored while scan_en is low.

Chain i runs from scan_in[i] through u_stage1, u_stage2, u_stage3 and
u_stage4 in that order, and then through the top's own flops to scan_out[i].
No chain ends on a synchronizer's first stage. Every chain was shifted at its
stitched length in netlist simulation at both levels.

====== ========= ============= =========== ============
chain  clock     per partition top's own   port to port
====== ========= ============= =========== ============
0      clk       2,618         2,694       13,166
1      clk       2,617         2,694       13,162
2      clk       2,617         2,693       13,161
3      ring_clk  52            1,166       1,374
====== ========= ============= =========== ============

The partition at the top
------------------------

The chip uses jd_top's views alone. The partition's views are how the top was
built and checked, and they are delivered for flat timing and for reference:

- The top places jd_stage from its LEF abstract, which keeps each shape
  within 10 um of the partition's edges as drawn and closes the busy layers
  further in, so that the partition's TopMetal1 supply straps stay open to
  the top's TopMetal2 straps and no merged obstruction stands beside a pin.
  Its signal pins are on Metal3 and Metal4.
- The top times each partition with the partition's Liberty of the same
  corner, written in a session with that corner alone, from the partition's
  extraction with that corner's capacitance factor, with scan_mode held low
  and without the ports' driving cell.
- The top's GDS is its routed DEF merged with the layouts of the cells, the
  SRAMs and the partition, so jd_top.gds is complete.
- For flat timing, jd_top.v instantiates jd_stage four times, jd_stage.v
  gives the partition's netlist, and the partition's SPEF of the corner is
  read for each instance beside the top's SPEF of the same corner.
- Before the top is routed, it puts routing obstructions over each partition
  on every routing layer of the abstract from Metal2 up. A layer stays open
  only at the pins on it or on a layer next to it, as deep as the pins and one
  spacing more and 1 um wider on each side. The grid's vias onto the supply
  straps are special wiring, which the obstructions do not bind. No top wire
  therefore runs beside a partition net, whose coupling neither level's
  extraction would see.

The views bound flat timing. ``make timing-model-check`` times the top once
with the four views and once with the partitions as their netlists and
SPEF, at each corner, in func4 and func2, on sign-off's extraction of both
levels, and compares the arrivals at the top's loads of every partition
output and the required times at the top's driver of every input. A view's
clock-to-output and input setup may be no faster, and its early
clock-to-output and input hold no slower, than flat timing by more than
10 ps, with the derates applied by the timer as sign-off applies them. The
views are written from the partition's final extraction read with the
corner's capacitance factor. The figures of the release run are in the run
record of the timing-view check. The views leave out the hold arcs of rst_n
and ring_rst_n, which the constraints exempt by design, and they give arcs
for stage_id, scan_en and dn_ready that the top holds constant.

Hand-off set
------------

``make`` and ``make handoff`` write ``build/handoff/``, emptied first, with
one folder for each level. ``build/handoff/MANIFEST.tsv`` lists every file of
the set, one line each, with the columns file, level, corner or mode, the flow
stage that made the file, and its SHA-256 checksum. The files are:

=================================== ======== ====================== ===============================
file                                level    corner or mode         made by
=================================== ======== ====================== ===============================
LEVEL.gds                           both     -                      final, with the merged layouts
LEVEL.def, LEVEL.v                  both     -                      final, before extraction
LEVEL_slow.spef, _typ, _fast        both     slow, typ, fast        extraction, scaled for the corner
LEVEL.lef                           both     -                      abstract
LEVEL_slow.lib, _typ.lib, _fast.lib both     slow, typ, fast        timing model, one corner each
jd_top_func4.sdc, _func2, _shift    jd_top   func4, func2, shift    from the routed database
jd_stage_func.sdc, _shift           jd_stage func4 and func2, shift from the routed database
jd_top.upf                          jd_top   -                      copied from ``upf/jd_top.upf``
=================================== ======== ====================== ===============================

The corners are slow (1.08 V, 125 °C), typ (1.20 V, 25 °C) and fast (1.32 V,
-40 °C, the SRAMs' fast views at -55 °C). Each SDC file is plain, and needs
neither the mode files nor the sign-off command's procedures. A corner's SPEF
is the extraction of the routed DEF by OpenROAD's extractor and the kit's
pattern rules, with the capacitance scaled as sign-off scales it, 1.12 times
at slow (max RC), 1.0 at typ and 0.88 times at fast (min RC), and the
Liberty view of that corner was written from it. Sign-off extracts the
routed layout afresh in the same way, and on the partition both gave the
same SPEF.

Known limits
------------

- LANES = 2 is not offered. The block is built with four lanes. At two a
  field takes about 11,900 cycles, more than the 11,574 that nine carriers
  allow, since the overlap of a field's last pass with the next field's first
  pass is not built.
- The partition's placed utilization is 64.4% against its target of 63%,
  within the 67% that its floorplan check allows, and its cell area 825,640
  um2 against the specification's 823,000 um2. The top's placed cells
  fill 60.6% of its free rows against 62%.
- Global routing keeps part of each layer in reserve (65% of Metal2, 50% of
  Metal3, 15% of Metal4 and Metal5, 30% of Metal2 in the top's channels).
  Against those reduced capacities, the global route that the detailed router
  starts from leaves 3 gcell edges over by 3 tracks in the top and 10 edges
  over by 12 tracks in the partition, at most 2 on any edge. The detailed
  router leaves no violation at either level.
- Some figures rest on estimates. The static drop assumes ideal supplies at
  the taps and each partition at the power of its own run, and the power comes
  from one workload. The Liberty views of both levels leave out path
  exceptions with -through or -to, which can make them too tight.
- The top's DRC takes each partition as a black box that passed its own run.
- Sign-off times func4, func2 and shift. Capture is not a sign-off mode; the
  layout flow, which leaves scan_en and scan_mode free, times its paths.
- The domain-off simulation, with the outputs of stages 3 and 4 forced
  unknown, covers one test and one seed.

