Placed timing of both levels
============================

Both levels were run through placement (``make place-stage``, ``make
place-top``) and measured at the slow corner in func4, func2 and shift with
``scripts/report_modes.tcl``. The script reads a placed checkpoint, the mode's
SDC exactly as sign-off reads it and the flow's wire estimates, with ideal
clocks, in one layout-tool session per mode. It takes ``LEVEL``, ``RESULTS``,
``THREADS``, ``CHECKPOINT`` and ``MODE`` (and ``STAGE_VIEWS`` at the top),
prints the worst and total negative slack, and writes the worst paths to
``RESULTS/reports/``. The top reads the partition's slow view from the layout
flow of the same partition netlist. The target is -0.40 ns or better in every
mode at both levels.

Failing paths before
--------------------

Measured on the checkpoints of the previous flow run with the mode files,
slack in ns:

.. code-block:: text

   jd_stage func4  dn_ready -> u_status.fields[7]/D               -0.199
   jd_stage func4  dn_ready -> u_output.dn_data[28]/D             -0.192
   jd_top   func4  u_matched_filter.token[3][3]
                     -> u_matched_filter.accumulator_head[30]/D   -0.842
   jd_top   func4  sym_ready -> u_output.u_fifo.entry[2][22]/D    -0.394

The flow's own variant of the functional files (``scan_controls_free``) also
failed at the top:

.. code-block:: text

   scan_mode -> scan_out[3] (output port clocked by ring_clk)   -12.70 slack
   scan_mode -> scan_out[1] (output port clocked by clk)        -1.26 slack
   scan_en -> u_stage3 (rising edge-triggered flip-flop)        -1.20 slack

After routing, the previous top missed by 0.23 ns on ``beta_word[36]`` to
``product_ii[2][1][18]``, the matched filter's 8x12 products. The response
builder's rotation stage (``code_chips[26]`` to ``group_q[0][3][9]``) took
5.83 ns but met with 1.54 ns to spare.

Causes and fixes
----------------

Partition output. dn_ready arrives 5.75 ns into the cycle and fed the pop of
the output FIFO, the tap and the field counter of the status copy, about
1.8 ns of logic on the partition's side. The output is now a two-entry skid.
dn_ready only chooses whether the ``dn_`` flops load, from the spare word or
from the FIFO head. The FIFO pops whenever the spare is empty, into the output
or, while the output is held, into the spare, so the link keeps its full rate.
A field is counted once its last word has left the output flops, one cycle
after the transfer. The interface chapter states dn_ready as the one exception
to registered ports.

Test controls in the flow. The flow variant bounded scan_en and scan_mode by
8 ns from the port, which reached the scan outputs with their 4 ns and 20 ns
output delays and the stages' scan_en pins across the die. scan_en now has
the rest of the tester's shift cycle (40 - 16 - 0.25 = 23.75 ns) at the top
and a quarter of it (10 ns) in the partition. scan_mode gets a false path in
the flow instead of a bound. A first run held scan_mode at 0 by case
analysis in the flow as well. That left the reset bypass of jd_reset_sync and
the scan outputs untimed in the flow, and the top's shift mode fell from
+1.60 to -0.21 ns on rst_n to ``u_estimate_in.valid_q`` (eleven buf_1
repeaters in a row behind the bypass). With scan_mode free the flow sees that
path again. The mode files that sign-off reads are unchanged.

Matched filter. The accumulation added eight 20-bit products to the head
behind the mux of ``token.first``, and the 8x12 products filled a cycle of
their own. Each lane now forms its complex product in two halves, by the high
and low nibble of beta, a new stage sums the lanes, and the accumulation adds
one lane sum to the head. The pipeline is one cycle longer. The register
count of the matched filter is about the same (544 half-product and 92
lane-sum flops against 640 product flops).

Response builder. The rotation now feeds sums of two taps, and the next
stage adds the eight pairs. The latency is unchanged, and the builder gains
144 flops.

Symbol output. sym_ready, 3.2 ns into the cycle, shifted all four words of the
output FIFO. The FIFO now keeps its head in a register of its own and the
words behind it in a three-entry ring, so a pop loads the head alone. The
same FIFO drives the top's link to stage 1.

Results
-------

WNS and TNS in ns. Before is the previous flow run, after is this one. The
flow row is the flow's own report with ``scan_controls_free``.

======== ====== ========== ========== ========= =========
level    mode   WNS before TNS before WNS after TNS after
======== ====== ========== ========== ========= =========
jd_stage func4  -0.199     -4.229     -0.042    -0.055
jd_stage func2  -0.199     -4.229     -0.042    -0.055
jd_stage shift  +2.564     0          +2.419    0
jd_stage flow   -0.20      -4.23      -0.04     -0.06
jd_top   func4  -0.842     -17.078    -0.162    -0.162
jd_top   func2  -0.842     -17.078    -0.162    -0.162
jd_top   shift  +1.602     0          +0.367    0
jd_top   flow   -12.70     -35.94     -0.16     -0.16
======== ====== ========== ========== ========= =========

The worst paths that remain, with their slack in ns, are these. The second
lies in logic that this work did not change.

.. code-block:: text

   jd_top   func4  u_matched_filter.beta_word[3] -> low_i[0][1][16]  -0.162
   jd_stage func4  u_statistic.captured_energy_imag[28]/D           -0.042
   jd_stage func4  u_statistic.u_queue.write_pointer[1] -> scan_out[0]
                                                                     -0.013
   jd_stage func4  dn_ready -> u_output.dn_data[33]/D               +0.049
   jd_top   func4  sym_ready -> u_output.u_fifo.head_data[18]/D     +1.230
   jd_top   func4  u_builder.code_chips -> u_builder.pair_q[0][0][8] +1.898

The low half-products still take 7.5 ns, because the synthesized adders are
ripple chains and the sum of two products adds one. Placement does no timing
repair, and four placements of the same top logic, with different partition
views and flow files, ranged from -0.16 to +0.48 ns in func4.

The testbench passed all ten runs after each RTL change, with the field
interval at 5,888 cycles as before, and once more at the end in Verilator. A
run with a temporary monitor on all eight link ports found every field's words
in the specified order and the spare in use in stages 1 to 3. Synthesis
equivalence passed at both levels on the final netlists. The first check of
the top after the FIFO change was inconclusive, because the ring's read mux
left its unused pointer value open, and the mux now answers that value too.

Not checked
-----------

Clock tree, routing and hold are outside this record. The partition was also
routed for its views. Its extracted slack after routing was -1.14 ns in the
first run and -0.41 ns in the second (``stage_id[1]`` to
``u_decision.weight[4]``), in logic that this work did not change, against
+0.08 ns before. The top was not routed. The fast corner, sign-off and the
netlist simulations were not run. The floorplan check of the placed top fails
on utilization (50.8%, at least 57.0%), a bound that was added to the check
while these runs were made. The partition grew by 69 flops and its die to
1,784.64 x 1,009.26 um, and the top's die to 3,619.20 x 2,782.08 um, so the
floorplan figures in the implementation chapter and the supply tap points no
longer match the layout.
