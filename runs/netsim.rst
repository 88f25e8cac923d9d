Netlist simulations: scan shift, reset X check and domain-off run
=================================================================

Three checks run in the four-state simulator on the stitched netlists with the
kit's cell and SRAM models, with timing checks and delays off. Their command
lines are in ``tools/netsim.mk`` and their logs in ``build/netsim/``. Two
layouts of the partition were simulated. The first is the final netlist of the
partition with 7,827 flops, together with the final top built on it. The
second is the placed netlist of the partition with 7,896 flops, from the RTL
with the stage's output skid and the new output FIFO, with the same top
netlist. The top has 9,081 flops in both.

Scan shift
----------

Both levels shift with scan_mode and scan_en high and both clocks at 40 ns.
Each chain takes a marker (111010) and then 0011 repeated, all four chains at
once, and must return the 70 bits unchanged after exactly its length. The
expected length of a chain is its count in ``reports/scan_chains.tsv``, and at
the top the top's own count plus four times the partition's.

============================== ======= ======= ======= ======= ======
netlists                       chain 0 chain 1 chain 2 chain 3 result
============================== ======= ======= ======= ======= ======
jd_stage, 7,827 flops          2,593   2,592   2,592   50      pass
jd_top on that partition       13,012  13,007  13,007  1,363   pass
jd_stage, 7,896 flops (placed) 2,616   2,615   2,615   50      pass
jd_top on that partition       13,104  13,099  13,099  1,363   pass
============================== ======= ======= ======= ======= ======

Every length found equals the report's. The top's chains pass all four
stages, so scan_mode does release stages 3 and 4. A run takes about 3 s for
the partition and 7 s for the top.

Reset X check
-------------

jd_top starts from all-X. Both resets are asserted at 2 ns, rst_n is released
at 159 ns and ring_rst_n at 343 ns, and the inputs stay idle (scan_mode and
scan_en low, sym_ready high) for 400 ring_clk cycles more. The ten control outputs are
checked at every falling edge of clk from two cycles after the resets fall,
2,540 cycles in all. Each run also requires pwr_off_ack to follow pwr_off_req
by the end.

================ =========== ================================================
design           pwr_off_req unknown outputs, first seen
================ =========== ================================================
RTL              0           sym_last at 16 ns
RTL              1           sym_last at 16 ns
netlists, 7,827  0           sym_last at 16 ns, scan_out[0] to [2] at 352 ns
netlists, 7,827  1           sym_last at 16 ns
netlists, 7,896  0           sym_last at 16 ns, scan_out[1] and [2] at 352 ns
netlists, 7,896  1           sym_last at 16 ns
================ =========== ================================================

The check fails on the design, for two causes.

sym_last is the last bit of the head register of ``jd_top_word_fifo`` in the
output buffer, which has no reset, so it stays X from reset until the first
symbol word arrives, in the RTL and in the netlist alike. Resetting that bit,
or gating sym_last with sym_valid, would clear it.

scan_out[0] to [2] are X once the power sequencer releases stages 3 and 4
(352 ns with pwr_off_req low). Chains 0 to 2 of the partition end on datapath
flops without a reset, such as ``u_accumulator.ring_real[12][26]`` in the
first layout, and the top's clamps on scan_out follow isolation alone. With
pwr_off_req high the clamps hold them at 0. Enabling those clamps with
scan_mode, or ending each chain on a flop with a reset, would clear it.

Domain-off run
--------------

The bench's two-stage case (``+test=two_stage +seed=3``) runs on the final
netlists of the first layout with a second top module that forces every output
of u_stage3 and u_stage4 to X while pwr_off_ack is high, and checks every
output of jd_top at each clk cycle after reset and every ring beat read.

.. code-block:: text

   [180 ns] outputs of u_stage3 and u_stage4 forced to X
   SUMMARY test two_stage seed 3: 5 fields checked, 893 ring frames checked (0 answered and 219 unanswered by stages 3 and 4), 36082 cycles
   BENCH PASS
   sym_last unknown in 11151 of 36068 cycles, from 120 to 89320 ns, 0 times after being known under the force
   sym_data unknown in 11151 of 36068 cycles, from 120 to 89320 ns, 0 times after being known under the force
   switched outputs forced to X from 180 ns; 2679 ring beats read, 0 unknown

The model comparison passes, no ring read-back is unknown and no output went
unknown under the force. The check still fails, because sym_last and sym_data
are X from reset until the first symbol word (89,320 ns), which is the output
FIFO's missing reset above and not a leak from the switched stages. The run
takes 5.5 minutes.

Bad inputs
----------

Each check was run once on a spoiled input and refused it.

================ ============================================ ==============================================
check            bad input                                    outcome
================ ============================================ ==============================================
shift            partition, chain 1 cut at position 1,000,    chain 1 never returns the marker (X), chain 2
                 chain 2 bypassing the flop at 1,499          is 2,614 long against 2,615, SHIFT FAIL
reset X check    X forced on u_stage1.ring_out_valid from     ring_out_valid unknown from 1,240 ns, in the
                 1,140 ns                                     RTL and in the netlist
domain-off       stage 3's up_ready clamp held open           sym_valid unknown at 36,504 ns, the bench fails
                                                              on an unknown handshake
domain-off       clamp of scan_out[0] held open               scan_out unknown at 184 ns
================ ============================================ ==============================================

Not checked
-----------

No delays were simulated, so the runs say nothing of timing. The domain-off
run has not been repeated on netlists of the current RTL, whose final
netlists did not exist yet, and it covers one seed of one test. The reset X
check holds every input at one idle value and does not drive them to X.
