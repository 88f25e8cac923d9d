Worst paths at sign-off
=======================

The worst setup and hold path of each level, mode and corner of release 1.1,
commit 261875d (clean-6, runs sof-stage-11 and sof-top-19), from the
sign-off command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. These
reports are the same byte for byte as those of sof-stage-10 and sof-top-17
on commit 69db162, which built the same layouts. func2 gives the
same paths and figures as func4 at both levels. In shift the worst max check
is a reset path bounded by set_max_delay. Times are in ns: launch is the
clock's arrival at the start register (for a port, at the register that its
budget counts from), data the arrival at the end pin.

jd_stage
--------

====== ====== ===== ======= ========================================= ================================== ============= ================================================
mode   corner check slack   from                                      to                                 launch / data largest stages
====== ====== ===== ======= ========================================= ================================== ============= ================================================
func4  slow   setup +0.486  dn_ready (port, 5.75 ns outside)          u_output.dn_data[62]               2.048 / 8.631 a21o_1 0.182, and2_1 0.152, 7 stages
func4  slow   hold  +0.160  g_response[0].u_port.write_data[31]       u_resp0.u_macro A_DIN[31]          1.868 / 2.209 clk-to-q 0.341
func4  fast   setup +1.347  dn_ready (port)                           u_output.dn_data[62]               0.868 / 6.973 a21o_1 0.074, and2_1 0.068
func4  fast   hold  +0.088  g_response[0].u_port.write_data[31]       u_resp0.u_macro A_DIN[31]          0.796 / 0.937 clk-to-q 0.140
shift  slow   setup +2.272  rst_n (port), bounded by set_max_delay    u_output.chips_done[3] RESET_B     - / 5.475     the reset tree
shift  slow   hold  +0.160  as in func4
shift  fast   setup +5.743  rst_n (port), bounded by set_max_delay    u_output.chips_done[2] RESET_B     - / 2.164     the reset tree
shift  fast   hold  +0.088  as in func4
====== ====== ===== ======= ========================================= ================================== ============= ================================================

jd_top
------

====== ====== ===== ======= ========================================= ================================== ============= ================================================
mode   corner check slack   from                                      to                                 launch / data largest stages
====== ====== ===== ======= ========================================= ================================== ============= ================================================
func4  slow   setup +0.869  sym_ready (port)                          u_output.u_fifo.head_data[29]      3.673 / 9.831 dlygate4sd3_1 0.688, inv_1 0.230, 16 stages
func4  slow   hold  +0.349  u_matched_filter.accumulator[14][102]     u_output1.read_data[12] SCD        3.259 / 3.740 clk-to-q 0.362, hold buf_1 0.119
func4  fast   setup +3.045  sym_ready (port)                          u_output.u_fifo.head_data[29]      1.549 / 5.948 dlygate4sd3_1 0.290, nand2_2 0.090
func4  fast   hold  +0.122  pwr_off_req (port)                        u_power_seq.request_q              1.359 / 1.603 buf_2 0.126, input buf_1 0.100
shift  slow   setup +2.276  rst_n (port), bounded by set_max_delay    u_builder.line[14][23] RESET_B     - / 5.420     the reset tree
shift  slow   hold  +0.349  as in func4
shift  fast   setup +5.723  rst_n (port), bounded by set_max_delay    u_builder.line[14][23] RESET_B     - / 2.169     the reset tree
shift  fast   hold  +0.122  as in func4
====== ====== ===== ======= ========================================= ================================== ============= ================================================

Against release 1.0
-------------------

============== ========= ===================== ===========================
level          check     release 1.0 (clean-4) release 1.1 (clean-6)
============== ========= ===================== ===========================
jd_stage       setup     +0.159                +0.486
jd_stage       hold      +0.083                +0.088
jd_top         setup     +0.579                +0.869
jd_top         hold      +0.109                +0.122
flat           setup     +0.158                +0.545
flat           hold      +0.083                +0.088
============== ========= ===================== ===========================

Flat timing (own-13, on sign-off's extraction of both levels) finds the
partition's worst path inside the top at +0.545 ns at slow, where the
partition's own run, with its port budgets, reads +0.486 ns. The clean run
clean-5, with the top's aim at 0.6 ns, gave the top +0.619 ns and +0.119 ns.

The partition's worst path of release 1.0, ``u_control.step_code[16]``
through its decode (an ``sg13g2_inv_1`` driving 108 fF, 0.613 ns) to
``g_lane[3].u_lane.g_sum[0].sum_imag[20]``, was left by the repairs, which
aimed at 0 ns before routing and 0.2 ns on the router's nominal wires. With
every setup repair aimed at 0.6 ns that decode is sized, and the same class of
paths, from the step code into the lanes' sum registers, has +0.64 ns on
sign-off's slow wires. The capture clock still arrives 0.34 ns before the
launch clock there, since the tree builder keeps its skew on purpose. Two
trees with a skew limit were tried and lost slack (``runs/margin_views.rst``),
so no register was copied per lane pair and the RTL is unchanged.

The partition's worst path is now the input port dn_ready, whose budget
counts from the registers' mean clock arrival (2.05 ns at slow), into the
registers of ``u_output.dn_data``, which are clocked 0.34 ns earlier. The
worst SRAM output load is 9.6 fF (u_resp0 A_DOUT[9]), against 55.7 fF in
release 1.0, and no SRAM read is among the partition's worst paths.

The top's worst path of release 1.0, ``u_builder.token[6][1]`` to
``u_builder.energy[20]``, where a ``nor2b_1`` and an ``inv_1`` took 1.36 ns,
is sized by the raised aim (``nor2b_2`` 0.54 ns and ``inv_1`` 0.42 ns) and
had +0.98 ns by the flow's timing on sign-off's wires in a build with the
top's aim at 0.6 ns, and is not among the top's worst paths at sign-off with
the aim at 0.5 ns. The builder's schedule
has a cycle for it: in the write pass a token is issued only every other
cycle (``pace``), so ``energy`` is loaded at most every second cycle, and the
sum of the four squares could be registered one stage ahead. Sizing was
enough, so the builder is unchanged. The top's worst path is now the input
port sym_ready, whose path holds a delay cell that hold repair put on the
port, into the output FIFO.

Hold is closest at the partition's SRAM data inputs (hold time 0.39 ns at
fast), which the flow covers with hold buffers and 0.1 ns of margin.
