Rybnik-JD joint detector specification
======================================

Rybnik-JD is the uplink joint detector of a TD-SCDMA base-station baseband.
It is built in IHP SG13G2 and runs from a 125 MHz core clock. One data field
holds 16 codes of spreading factor 16, 22 symbols per code and 367 chips on
each of two antennas. For every field the block returns one soft symbol per
code and symbol. Detection is multistage parallel interference cancellation in
residual form, with four cancellation stages behind a first matched filter.

The top level (``jd_top``) builds each code's combined response from the code
and its channel estimate, computes the first matched-filter statistics and
sends the field down a chain of four identical cancellation stages
(``u_stage1`` to ``u_stage4``, each an instance of the hardened partition
``jd_stage``). A stage turns the incoming statistics into weighted soft
decisions, subtracts the regenerated change of every code's burst from the
residual and matched-filters the updated residual again. The last active stage
feeds the output buffer in the top, which sends the soft symbols to the
decoder in code order.

Stages 3 and 4 stand on a switched rail (``VDD_SW``). The chip's power
controller cuts it when a slot carries eight codes or fewer, and the top then
runs every field with two stages.

The ports, word formats, registers and handshakes are given in
:doc:`interface`. The floorplan, clocking and power grid are derived in
:doc:`implementation`, and the integration rules in :doc:`integration`.

Notation
--------

Codes are numbered k = 0 to 15, symbols (windows) n = 0 to 21, antennas a = 0
and 1, chips i = 0 to 366. Complex values have an I and a Q part, each a two's
complement integer. ``x >>> m`` is an arithmetic shift right (rounding toward
minus infinity) and ``x << m`` a shift left. ``sat16(x)`` limits x to -32768
to 32767, and ``clip64(x)`` limits x to -64 to 64. Every operation on a
complex value acts on I and Q alike unless a formula says otherwise. All
intermediate results are exact integers; only the operations written here
round or limit.

Arithmetic
----------

Formats
~~~~~~~

============================ ================================================
quantity                     format
============================ ================================================
sample r                     12-bit I and Q per antenna
code chip c                  one of +1, +j, -1, -j (2-bit code 0 to 3)
channel estimate h           8-bit I and Q per antenna, 16 taps per code
full response b              13-bit I and Q (exact, before the shift)
stored response beta         8-bit I and Q, ``b >>> shift``
response shift               0 to 5, one per field
energy E                     21-bit unsigned, per code
gain g                       16-bit unsigned, per code
stage weight w               8-bit unsigned, 128 stands for 1.0
residual chip e              16-bit I and Q per antenna
statistic z                  16-bit I and Q
soft decision t              8-bit I and Q, within -64 to 64 (64 is 1.0)
soft symbol y                16-bit I and Q
============================ ================================================

Combined response
~~~~~~~~~~~~~~~~~

A code chip multiplies as follows: code 0 (+1) gives (hI, hQ), code 1 (+j)
gives (-hQ, hI), code 2 (-1) gives (-hI, -hQ) and code 3 (-j) gives
(hQ, -hI). The full response of code k on antenna a at offset j = 0 to 30 is

.. code-block:: text

   b[k][a][j] = sum over i = max(0, j-15) .. min(15, j) of  c[k][i] * h[k][a][j-i]

The response of a code whose bit in the active mask is 0 is zero at every
offset. The field's response shift is the least value from 0 to 5 for which
every part of every active code's response lies within -128 to 127 after
``>>> shift``. Shift 5 always fits, since a part of b lies within -2048 to
2048. The stored response is ``beta = b >>> shift``, and beta at offset 31 is
zero.

The energy and gain of code k are

.. code-block:: text

   E[k] = sum over a, j of  betaI^2 + betaQ^2
   g[k] = 65535                          if E[k] = 0
          min(65535, floor(2^28 / E[k])) otherwise

Matched filter
~~~~~~~~~~~~~~

For a residual e (stage 0 uses the samples, sign-extended to 16 bits) the
matched-filter sum of code k over window n is the product with the conjugate
response

.. code-block:: text

   accI[k][n] = sum over a, j = 0..30 of  betaI * eI[a][16n+j] + betaQ * eQ[a][16n+j]
   accQ[k][n] = sum over a, j = 0..30 of  betaI * eQ[a][16n+j] - betaQ * eI[a][16n+j]

where beta stands for beta[k][a][j]. The sum needs 31 bits. The statistic of
stage s (0 to 4) is

.. code-block:: text

   z[s][k][n] = sat16( ((acc[k][n] << 6) + ((E[k] * t[s][k][n]) << shift)) >>> (11 + shift) )

with t[0] = 0, so that stage 0 gives ``sat16(acc >>> (5 + shift))``. The
response shift cancels out of z, which keeps every field on the same scale
whatever its signal level.

Soft decision
~~~~~~~~~~~~~

Stage s = 1 to 4 forms its soft decisions from the statistics of stage s-1:

.. code-block:: text

   t[s][k][n] = clip64( (w[s] * g[k] * z[s-1][k][n]) >>> 24 )    for an active code
   t[s][k][n] = 0                                                 for an inactive code
   d[s][k][n] = t[s][k][n] - t[s-1][k][n]                         (-128 to 128)

The product is 40 bits wide. The shift of 24 makes t equal to 64 times
w/128 times the symbol estimate z/E, with z and E on the scale above.

Regeneration and residual update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage s updates the residual that it receives from stage s-1 window by window,
in ascending order n = 0 to 21. For window n and every chip offset j = 0 to 30
and antenna a:

.. code-block:: text

   R = sum over k of  d[s][k][n] * beta[k][a][j]            (complex product, 21 bits)
   e[a][16n+j] = sat16( e[a][16n+j] - (R >>> (6 - shift)) )

The complex product is ``(dI*betaI - dQ*betaQ, dI*betaQ + dQ*betaI)``. A chip
receives the updates of one or two windows, in window order. The statistics
z[s] are the matched filter of the residual after all 22 window updates of
stage s. The residual, statistics and decisions that stage s hands on are
those after its updates.

Soft symbols
~~~~~~~~~~~~

The last stage L of a field (2 in two-stage mode, 4 in four-stage mode) gives
the soft symbols

.. code-block:: text

   y[k][n] = sat16( z[L][k][n] << (2 * shift) )

which are on one fixed scale for every field: a field whose responses were
halved by the shift gets its statistics scaled back by four, the square of
the response scale. Inactive codes give zero symbols.

Field flow
----------

Input and pairing
~~~~~~~~~~~~~~~~~

The sample stream delivers one field as 367 words in chip order, and the
estimate stream one field as a header word followed by 256 estimate words.
The block pairs the f-th sample field since the core reset with the f-th
estimate field since that reset. Both streams are framed by count: the last
flag is expected on the final word of each field, and a last flag on any
other word, or a missing one, sets a sticky framing bit (:doc:`interface`)
and changes nothing else.

The settings that shape a field (the code chips and the four stage weights)
are copied from the ring node when the field's estimate header is accepted.
The field keeps that copy from the building of its responses through every
stage, so a field never combines settings from two moments. The copy is taken
by a synchronized request and acknowledge between the two clocks, and the
response builder waits for it.

Admission
~~~~~~~~~

A field is admitted to the chain when its samples are complete in an input
bank, its responses are built, one of the two output-buffer halves is free
(a credit, returned when that half's last word has been sent to the decoder)
and the power sequencer allows admission. Its mode is fixed at admission:
four-stage when stages 3 and 4 are powered, released and joined, else
two-stage. Fields of different modes are never in the chain together, so the
sequencer stops admission and drains the chain before a mode change.

Stage chain
~~~~~~~~~~~

Each link of the chain is a 64-bit valid/ready stream with a 2-bit word kind
and a last flag. A field's stream holds, in this order:

1. one header word (kind 0),
2. 256 response words and 16 gain words (kind 1),
3. for each pass p = 0 to 22, the residual chips that became final in that
   pass (kind 2), then the 16 statistics of window p-1 (kind 3).

Chips 16p to 16p+15 become final in pass p for p = 0 to 20, chips 336 to 366
in pass 21, and none in pass 22. The last flag marks the final word of the
field, the statistic of window 21 and code 15. Every stage receives and sends
exactly this order. The top sends the samples as the residual and zero
decisions. Stage 4's dn_ready is tied high in the top and its ``dn_``
outputs are left open, so the last stage never waits on its downstream link.

A stage works through a field in 23 passes. Pass p updates the residual with
window p (for p up to 21) and then matched-filters window p-1 (for p from 1).
A stage starts pass p once it holds the chips up to min(16p+31, 366), has
formed the soft decisions of window p from that window's statistics, and has
completed its previous pass. Pass 22 only matched-filters and waits for pass
21 alone. It starts a field
only when the residual bank of the field's parity has finished the field two
before, and the response half of that parity likewise.

The stage whose number equals the field's last stage drives the symbol tap:
for each window, the statistics z of codes 0 to 15 as two 16-bit beats each
(I then Q), with the tap's last flag on the final beat of window 21. The tap
has no ready. The top's admission credits guarantee that the output buffer
can always take it. Stages 3 and 4, while out of core reset, also take
two-stage fields and count them in their registers 0x01 and 0x02, but drive no
tap for them.

Output
~~~~~~

The output buffer writes the tap's statistics, converted to soft symbols,
into the half of the field's parity, and sends the field to the decoder as
176 words in code order once the field's last beat has arrived. Fields leave
in the order in which they were admitted.

Pass schedule and throughput
----------------------------

In a pass a stage steps through 16 offset pairs (j, j+1) = (0, 1) to (30, 31)
and, for each pair, through the 16 codes. One response word holds both
offsets of the pair on both antennas, four values, and each lane takes one
value a cycle. With LANES = 4 a pass takes 256 cycles and with LANES = 2 it
takes 512.

========================================== ============ ============
figure                                     4 lanes      2 lanes
========================================== ============ ============
stage cycles per pass                      256          512
stage cycles per field (23 passes)         about 6,000  about 11,900
top matched filter, cycles per field       about 3,000  about 5,900
field interval for 12 carriers             8,680        8,680
field interval for 9 carriers              11,574       11,574
========================================== ============ ============

The field interval for twelve carriers is three uplink slots of two fields in
5 ms at 125 MHz, 625,000 / 72 = 8,680 cycles. All four stages work on the same
field at once. Stage s+1 can start pass p once stage s has sent the statistics
of window p, which stage s forms in its pass p+1, so each stage runs behind
the one before by about two passes and the transfer of the statistics. The
chain delivers one field per stage time. The latency from admission to the
last tap beat is not a specified figure. Throughput and order are. The block is built with
LANES = 4. At LANES = 2 a field takes 23 passes, more than nine carriers
allow, since the overlap of a field's last pass with the next field's first
pass is not built. LANES = 2 is therefore not offered.

Residual update
---------------

The update is a fixed pipeline of five cycles. Cycle 0 issues the read, cycle
1 captures the data at the SRAM pins, cycle 2 subtracts the summed
regeneration, cycle 3 saturates and cycle 4 writes. The regeneration sums of
an offset pair are complete after its 16 codes, and the write-back of one pair
overlaps the accumulation of the next, so the sums are double-buffered. The
matched filter of window p-1 reads chips 16p to 16p+14 at offset pairs 8 to
15, at least 100 cycles after pass p wrote them at pairs 0 to 7. An
assertion in the stage's update pipeline checks, in every testbench run, that
no read of a residual address is issued while a write to it is in flight.

Stage internals
~~~~~~~~~~~~~~~

Offset 31 carries a zero response, so chip 16p+31 gets no update in pass p
and counts as zero in the matched filter. The soft decisions of window
p+1 are formed during pass p, one code every two cycles, as soon as the link
input has written that window's statistics into the bank. A pass starts back
to back with the one before when its decisions and chips are there, else after
the nine-cycle pipeline of the previous pass has drained. The chips of
pass p leave after the write-back of pair 7 (p up to 20) or pair 15
(p = 21). Responses are forwarded once all 272 kind-1 words are in. The
residual bank's port serves, in falling priority, the pass engine, the
statistic write queue, the soft-decision reads, the link output and the link
input. The response SRAMs serve the pass engine, then link writes, then
forwarding reads. The tapping stage sends zI and zQ of each statistic as it
moves to the next stage, so its statistics leave every second cycle.

Memories
--------

============================ ==================================== ===== =====================================
instance                     macro                                count use
============================ ==================================== ===== =====================================
stage residual bank          RM_IHPSG13_1P_512x64_c2_bm_bist      2/st  rows 0 to 366 chips, 384 to 511 stats
stage response               RM_IHPSG13_1P_256x64_c2_bm_bist      2/st  even and odd codes, a half per parity
top input                    RM_IHPSG13_1P_512x64_c2_bm_bist      2     samples of one field each
top estimates                RM_IHPSG13_1P_256x32_c2_bm_bist      1     16 codes x 16 taps of one field
top response                 RM_IHPSG13_1P_256x64_c2_bm_bist      2     as in a stage
top output                   RM_IHPSG13_1P_256x64_c2_bm_bist      2     176 words of one field each
============================ ==================================== ===== =====================================

A residual bank serves one field parity. Row i holds chip i as a residual
word, rows 368 to 383 hold the field's gain words (code k at row 368 + k), and
rows 384 to 511 hold the statistics of eight windows, window n of code k at
row 384 + 16 (n mod 8) + k. A statistic row first holds the received
statistic and decision of the stage before, and at the end of pass n+1 the
stage's own, which the link output then reads. The link input writes window
w only once the output has sent window w-8 of the same field. A response SRAM holds the
even (u_resp0) or odd (u_resp1) codes. Rows 0 to 127 serve even fields and
128 to 255 odd fields, and code k's pair q is at row 128 parity + 16 (k div 2)
+ q. Because the code loop alternates between the two SRAMs, each is free
every other cycle for the writes of the other parity's responses.

Every SRAM sits behind a wrapper (``jd_sram_512x64``, ``jd_sram_256x64``,
``jd_sram_256x32``) that ties the BIST port inactive and A_DLY high, as the
datasheet asks. A request presented in cycle c is taken by the macro at the end
of cycle c, and its read data is captured by a flop at the macro pins at the
end of cycle c+1, so the wrapper's read data is valid in cycle c+2. A 512x64
read takes 6.4 to 6.7 ns at the slow corner and a 256x64 read 5.2 to 5.3 ns,
which leaves no room for logic before the capture flop. Address and data
inputs need up to 1.38 ns of hold at the slow corner.

Clocks and resets
-----------------

=========== ========== ================= ============
clock       port       functional period shift period
=========== ========== ================= ============
clk         clk        8.0 ns            40 ns
ring_clk    ring_clk   50 ns             40 ns
=========== ========== ================= ============

The two clocks are asynchronous. Uncertainty is 0.25 ns for setup and
0.05 ns for hold in every mode. The crossings are the settings snapshot, the
status copy, the ring bypass's attach and detach requests and its state, and
the resets. Each is a level or a request and acknowledge pair through a
two-flop synchronizer (``jd_sync``), with the data held stable while it is
read. Every decision in the receiving domain rests on one synchronized bit,
never on two bits that were synchronized apart.

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer (``jd_reset_sync``) at each level. What each reset
alone does is given in :doc:`interface`.

Power domains
-------------

========= ======== ==================================================
supply    domain   feeds
========= ======== ==================================================
VDD       PD_AON   top logic and macros, u_stage1, u_stage2
VDD_SW    PD_SW    u_stage3, u_stage4
VSS       both     everything
========= ======== ==================================================

The UPF (``upf/jd_top.upf``) describes both domains and the clamps. Every
output of stages 3 and 4 that reaches always-on logic passes an AND or OR
clamp (``jd_clamp_and``, ``jd_clamp_or``) in the top. Valid, last and data
clamp to 0, and stage 3's up_ready, which returns to stage 2, clamps to 1.
The core-clock outputs are clamped by the sequencer's isolation register and
the ring outputs by the ring domain's joined state. With scan_mode high,
isolation is forced off and the resets of stages 3 and 4 are released, so
every chain shifts through all four stages.

The power sequence, the ring bypass and the behaviour under each reset are
given in :doc:`interface`.

Test
----

Every flop is a scan flop. Chains are grouped by clock domain and stitched by
placement at each level: chains 0 to 2 on clk and chain 3 on ring_clk. Within
a domain the flops behind one clock gate stay together, since a hop between
branches of the tree needs hold padding. A
partition's scan_in pins stand with its ``up_`` pins and its scan_out pins with its
``dn_`` pins, so the top's chains run through all four stages in order. At
the top each chain runs from its scan_in port through u_stage1 to u_stage4,
as the RTL joins them, and then through the top's own flops, from stage 4's
clamped scan output back to the scan_out port. No chain ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1``
behind ``jd_clock_gate``, with the test enable on scan_en.
