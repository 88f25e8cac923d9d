Interface
=========

This chapter gives what is seen at the ports and registers of both levels. The
arithmetic behind the data words is in :doc:`specification`.

Streams
-------

Every stream is a valid/ready pair. A word moves in a cycle in which valid and
ready are both high at the rising edge of clk. The sender holds valid, data and
flags until the word moves. Ready may be high or low without valid.

jd_top ports
------------

============== ===== ===== ======== =====================================================
port           dir   width clock    notes
============== ===== ===== ======== =====================================================
clk            in    1              core clock, 125 MHz
rst_n          in    1              core reset, low, asynchronous assert
smp_valid      in    1     clk      sample stream
smp_ready      out   1     clk
smp_last       in    1     clk      on chip 366 of a field
smp_data       in    48    clk      sample word
est_valid      in    1     clk      estimate stream
est_ready      out   1     clk
est_last       in    1     clk      on the 257th word of a field
est_data       in    32    clk      header word, then estimate words
sym_valid      out   1     clk      soft symbol stream to the decoder
sym_ready      in    1     clk
sym_last       out   1     clk      on word 175 of a field
sym_data       out   64    clk      symbol word
pwr_off_req    in    1     clk      power controller asks for stages 3 and 4 off
pwr_off_ack    out   1     clk      high from the end of power-down to the end of power-up
ring_clk       in    1              ring clock, 20 MHz, asynchronous to clk
ring_rst_n     in    1              ring reset, low, asynchronous assert
ring_in_valid  in    1     ring_clk ring from the previous node
ring_in_data   in    8     ring_clk
ring_out_valid out   1     ring_clk ring to the next node
ring_out_data  out   8     ring_clk
scan_en        in    1              shift enable
scan_mode      in    1              test mode, low in functional use
scan_in        in    4              chains 0 to 2 on clk, chain 3 on ring_clk
scan_out       out   4
============== ===== ===== ======== =====================================================

jd_stage ports
--------------

============== ===== ===== ======== =====================================================
port           dir   width clock    notes
============== ===== ===== ======== =====================================================
clk            in    1              core clock
rst_n          in    1              core reset, low, asynchronous assert
ring_clk       in    1              ring clock
ring_rst_n     in    1              ring reset, low, asynchronous assert
stage_id       in    3              stage number 1 to 4, tied in the top
up_valid       in    1     clk      link from the previous stage
up_ready       out   1     clk
up_kind        in    2     clk      word kind
up_last        in    1     clk      final word of a field
up_data        in    64    clk
dn_valid       out   1     clk      link to the next stage
dn_ready       in    1     clk
dn_kind        out   2     clk
dn_last        out   1     clk
dn_data        out   64    clk
tap_valid      out   1     clk      symbol tap, no ready
tap_last       out   1     clk      final beat of a field
tap_data       out   16    clk
ring_in_valid  in    1     ring_clk
ring_in_data   in    8     ring_clk
ring_out_valid out   1     ring_clk
ring_out_data  out   8     ring_clk
scan_en        in    1
scan_mode      in    1
scan_in        in    4
scan_out       out   4
============== ===== ===== ======== =====================================================

Every port of the partition except the clocks, resets, stage_id, scan_en and
scan_mode is registered inside the partition: an input is captured by a flop
and an output is driven from a flop. stage_id is static and may feed logic
directly. The one other exception is dn_ready, which drives only the load of
a two-entry output skid (the ``dn_`` flops and one spare word), one mux level
behind the pin.

Word formats
------------

Bits are listed from bit 0 upward. Complex parts are two's complement.

============ ======= ==============================================================
word         width   fields
============ ======= ==============================================================
sample       48      [11:0] antenna 0 I, [23:12] antenna 0 Q, [35:24] antenna 1 I,
                     [47:36] antenna 1 Q
estimate hdr 32      [15:0] active code mask (bit k for code k), [31:16] ignored
estimate     32      [7:0] antenna 0 I, [15:8] antenna 0 Q, [23:16] antenna 1 I,
                     [31:24] antenna 1 Q; word 1 + 16k + m is tap m of code k
symbol       64      word 11k + m: [15:0] yI[k][2m], [31:16] yQ[k][2m],
                     [47:32] yI[k][2m+1], [63:48] yQ[k][2m+1]
============ ======= ==============================================================

Stage link words (``up_`` and ``dn_``):

===== ========= ====== ===========================================================
kind  name      count  fields
===== ========= ====== ===========================================================
0     header    1      [7:0] w1, [15:8] w2, [23:16] w3, [31:24] w4, [47:32] active
                       mask, [48] four-stage mode, [51:49] response shift,
                       [52] field parity, [63:53] zero
1     response  256    word 16k + q: beta[k][0][2q] at [7:0] I and [15:8] Q,
                       beta[k][0][2q+1] at [31:16], beta[k][1][2q] at [47:32],
                       beta[k][1][2q+1] at [63:48], each I in the low byte
1     gain      16     word k: [15:0] g[k], [36:16] E[k], [63:37] zero
2     chip      367    residual word: [15:0] antenna 0 I, [31:16] antenna 0 Q,
                       [47:32] antenna 1 I, [63:48] antenna 1 Q
3     statistic 352    word 16n + k: [15:0] zI, [31:16] zQ, [39:32] tI, [47:40]
                       tQ, [63:48] zero
===== ========= ====== ===========================================================

The order of a field's words on a link is given in :doc:`specification`
(Stage chain). The field parity is the field count since the core reset,
modulo 2. The tap sends, for window n = 0 to 21 and code k = 0 to 15, zI then
zQ of the field's last stage, one beat each.

Settings ring
-------------

The ring is a chain of nodes on ring_clk, with an 8-bit data path and a valid
bit. A frame is three consecutive valid beats. Frames may follow each other
without a gap. Each node registers the ring once, so it adds one cycle of
latency, and counts beats from its ring reset to find frame boundaries.

===== =============================================================
beat  fields
===== =============================================================
0     [4:0] node address, [5] acknowledge, [7:6] operation
      (1 read, 2 write, 0 and 3 pass unchanged)
1     register address
2     data: write data, or the read value once acknowledged
===== =============================================================

A node whose address matches a read frame replaces beat 2 with the register's
value and sets the acknowledge bit. On a write it writes the register and sets
the acknowledge bit. A frame for any other address passes unchanged, so a
frame comes back to its sender unanswered, with acknowledge clear, when no
node has its address. A node answers a frame for its address whatever the
acknowledge bit it arrives with. Outside valid beats every node passes
ring_in_data to ring_out_data one ring_clk cycle later, so a value that
stands at ring_in_data for seven cycles stands at ring_out_data too. The tap
data carries no meaning outside valid beats. Inside jd_top the ring runs from ring_in through the top
node (address 16), u_stage1 (17), u_stage2 (18), u_stage3 (19) and u_stage4
(20) to ring_out. While stages 3 and 4 are bypassed, the ring runs from
u_stage2 straight to ring_out, stage 3 receives no beats, and frames for
addresses 19 and 20 come back unanswered. Writes to unused or read-only
addresses are acknowledged and ignored. Reads of unused addresses return 0
with the acknowledge set.

Top node registers (address 16):

=========== ==== ===== ==============================================================
address     rw   reset meaning
=========== ==== ===== ==============================================================
0x00-0x03   rw   0x80  stage weights w1 to w4, 128 is 1.0
0x10-0x4F   rw   0x00  code chips: code k chip i at 0x10 + 4k + (i div 4), bits
                       2 (i mod 4) + 1 and 2 (i mod 4); 0 is +1, 1 +j, 2 -1, 3 -j
0x80        ro   0     fields completed to the decoder, modulo 256
0x81        ro   0     fields admitted in two-stage mode, modulo 256
0x82        ro   0     [0] pwr_off_ack, [1] stages 3 and 4 joined into the ring,
                       [2] a field admitted now runs four stages (0 from the rise of
                       pwr_off_req until pwr_off_ack falls, after a core reset until
                       its power-up ends, and while stages 3 and 4 are out of the ring)
0x83        ro   0     sticky framing errors: [0] smp_last, [1] est_last
=========== ==== ===== ==============================================================

Bits not listed read 0. Registers 0x80 to 0x83 hold the core's status, copied
into the ring domain by a request and acknowledge that repeats without pause,
so a read shows a value at most 2 us old. A core reset clears the counters
and sticky bits, which the copy shows from its next update. A ring reset
clears the copy until the next update.

Stage node registers (addresses 17 to 20):

=========== ==== ===== ==============================================================
address     rw   reset meaning
=========== ==== ===== ==============================================================
0x00        ro         stage_id
0x01        ro   0     fields completed by the stage, modulo 256 (core status copy)
0x02        ro   0     residual word writes with a saturated part (a chip updated by two
                       windows can count twice), counts up to 255 and holds (status copy)
0x03        rw   0x00  scratch
=========== ==== ===== ==============================================================

Settings snapshot
~~~~~~~~~~~~~~~~~

When the top accepts a field's estimate header, the core requests a snapshot
of the weights and code chips. The ring domain copies the registers into a hold
register, then acknowledges. The copy is taken at the third rising edge of
ring_clk after the second clk edge that follows the header's acceptance, or at
the fourth for a request close to an edge. A write that takes effect at the same
edge is not in the copy.
The core loads the held copy once it sees the acknowledge, and the field keeps
it. Whether a ring write that is in flight during the snapshot lands in the
field's copy is free: the field then has either the old or the new value of
that register, never a mix within one register.

Power control
-------------

The power controller and the block use one request and one acknowledge, both
on clk, as a four-phase handshake. The controller raises pwr_off_req only
while pwr_off_ack is low and lowers it only while pwr_off_ack is high. It cuts
VDD_SW only while both are high, and keeps it off while pwr_off_req stays
high. To restore it, it switches VDD_SW on, waits until the rail is stable and
then lowers pwr_off_req. Note that pwr_off_ack stays high during power-up
until stages 3 and 4 are back in the ring, after their resets and isolation
have been released, so a request raised again before pwr_off_ack falls would
let the controller cut a live rail. The testbench's controller asserts the
rule, and the testbench asserts that stages 3 and 4 are isolated, held in
core reset and bypassed whenever both signals are high.

Power-down: pwr_off_req rises. The top admits no new field and waits until the
last stage has delivered every admitted field. It then drops its attach
request and raises its detach request to the ring domain, which bypasses
stages 3 and 4 at a gap (see below) and reports the bypass. The report rises
only once the ring domain has seen the detach request, and the detach request
rises only while the top sees the report low, so a report given before a reset
is never taken for this one. The top then asserts isolation, holds the core
and ring resets of stages 3 and 4 and raises pwr_off_ack. The power-down
therefore needs the ring domain out of reset, and waits while ring_rst_n is
held low. Fields admitted from then on run in two-stage mode and are
counted in register 0x81.

Power-up: pwr_off_req falls. The top stops admission and drains the chain of
two-stage fields, drops its detach request, releases the core resets of stages
3 and 4, waits 16 cycles, releases isolation and raises its attach request.
The ring domain releases the ring resets of stages 3 and 4, joins them at a
gap and reports it, and the top lowers pwr_off_ack. Admission then resumes in
four-stage mode.

The ring domain holds the ring resets of stages 3 and 4 whenever they are
bypassed, so after any reset they rejoin with their ring logic cleared.

A gap is a cycle in which stage 2's ring output is not valid, is at a frame
boundary and was not valid in the four cycles before. The ring domain switches
only at a gap, so no frame is cut or doubled and every frame passes either all
four stages or only the first two. If the ring never idles for five cycles, the
switch waits. While stages 3 and 4 are not in the ring, a detach request
moves nothing, and the bypass is reported without a gap.

Resets
------

A core reset alone (rst_n) clears the datapath, every field in the chain, the
input banks, the output buffer and the status counters, and drops every core
stream's ready while it lasts. The ring keeps running. The power sequencer
leaves reset with stages 3 and 4 isolated and held in their core reset, with
pwr_off_ack low, and with both ring requests low, which the ring domain reads
as leaving the bypass as it is. The ring domain acts on each request alone,
each through its own synchronizer, so the order in which their clears arrive
does not matter. The sequencer then takes pwr_off_req as registered at the
sixth rising edge of clk after rst_n rises, or the seventh for a release close
to an edge. If it is high, the sequencer asks for the bypass and raises
pwr_off_ack once the bypass is reported. If it is low, it runs the power-up
sequence, in which the ring stays joined if it was, and a request that is
registered later waits until that power-up has ended.
A core reset alone therefore never cuts the ring through powered stages, and
never lets the controller cut the rail while the ring runs through stages 3
and 4. After a core reset, the sample and estimate sources must both resume at
the first word of the same field (see :doc:`integration`).

A ring reset alone (ring_rst_n) returns the ring registers to their reset
values and clears the ring state. The ring master sends its first beat no
earlier than the fourth rising edge of ring_clk after ring_rst_n rises, since
a release close to an edge is taken one edge later. Stages 3 and 4 are then
bypassed with their ring clamps active. The core's attach request stays high
from a power-up to the next power-down, so if the stages are powered the ring
domain joins them again at the next gap. Until then four-stage admission is
not allowed, so a field admitted in that time runs in two-stage mode after the
chain has drained, and is counted in register 0x81. The next field whose
estimate header is accepted takes the reset settings. The datapath keeps
running and fields already accepted keep their settings. A stage's status copy
(stage registers 0x01 and 0x02) resumes once the stage's core side has seen
the release of the stage's ring domain, so no copy requested before the reset
is taken.

While a reset is asserted, and until its synchronizer releases the logic, no
port of that clock domain accepts a transfer: ready outputs are low, valid
outputs are low and the ring output carries no valid beat. Each synchronizer
has two stages, so no transfer is accepted before the third rising edge of
the domain's clock after its reset rises. A stream's ready shows the first
cycle that takes one. A core reset while a field is
being sent to the decoder drops sym_valid before the field's 176 words are
out and without sym_last. The decoder must drop that part of a field.

A core reset during the settings snapshot ends the handshake. The next
field's snapshot is requested afresh and holds every ring write that took
effect before the ring domain saw the new request. The ring domain takes no
copy for the core from the assertion of rst_n until the second rising edge of
ring_clk after its release, so a request that it sampled before the reset is
dropped. The estimate port takes the next header only after the core has seen
that release, and the copy is then taken as given under Settings snapshot. The
status copy of registers 0x80 to 0x83 resumes in the same way. With scan_mode high the resets pass
around the synchronizers and act on every flop at once, so these rules hold
from the reset's assertion to its release, even for a pulse shorter than one
clock period. In functional use too, a pulse shorter than one clock period
resets the whole domain.

Where requests meet
-------------------

============================== ======================================================
resource                       outcome
============================== ======================================================
residual bank                  The stage's pass engine, the link input and the chip
                               output share one port. The pass engine has priority;
                               writes from the link wait in a FIFO and the link's ready
                               falls when it is full. No read of a row is issued while
                               a write to it is in flight (asserted in the RTL).
response half                  A field's responses are written only into the half of
                               its parity, which the stage finished two fields before.
                               The header of a field waits until that half and the
                               residual bank of that parity are free.
output buffer                  Admission credits keep the tap's field and the field
                               being sent to the decoder in different halves.
ring frame during a switch     The switch waits for a gap, so a frame is never split.
settings snapshot and write    Free, as given under Settings snapshot.
pwr_off_req against admission  A field admitted in the same cycle in which
                               pwr_off_req rises runs in four-stage mode and is
                               drained before the power-down continues.
============================== ======================================================
