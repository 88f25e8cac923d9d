Worst paths at sign-off
=======================

The worst setup and hold path of each level, mode and corner in clean-4
(commit 9cd34b8, runs sof-stage-7 and sof-top-15), from the sign-off
command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. func2 gives the
same paths and figures as func4 at both levels, since a partition has one
functional constraint set and the top's func2 differs only in the bypass
select, which no worst path crosses. In shift the worst max check is a reset
recovery bounded by set_max_delay. Times are in ns: launch is the clock's
arrival at the start register, data the path from there to the end pin.

jd_stage
--------

====== ====== ===== ======= ========================================= ================================================ ============= =============================================================
mode   corner check slack   from                                      to                                               launch / data largest stages
====== ====== ===== ======= ========================================= ================================================ ============= =============================================================
func4  slow   setup +0.159  u_control.step_code[16]                   g_lane[3].u_lane.g_sum[0].sum_imag[20]           2.076 / 6.944 _38731_ inv_1 0.613, step_code[16] clk-to-q 0.425, fanout30743 buf_2 0.281, 32 stages
func4  slow   hold  +0.210  g_response[1].u_port.write_data[1]        u_resp1.u_macro A_DIN[1]                         1.783 / 0.402 clk-to-q 0.400, SRAM hold 0.916
func4  fast   setup +1.253  dn_ready (port)                           u_output.dn_data[46]                             6.577 / 0.471 _31564_ or2_2 0.114, _57069_ a21o_1 0.073, 11 stages
func4  fast   hold  +0.084  g_bank[0].u_port.write_data[32]           u_bank0.u_macro A_DIN[32]                        0.695 / 0.368 clk-to-q 0.222, load_slew29867 buf_1 0.091, SRAM hold 0.393
shift  slow   setup +2.019  rst_n (port), recovery                    u_decision.next_window[0] RESET_B                0.008 / 5.701 19 stages of reset buffers, 0.43 to 0.45 each at the end
shift  slow   hold  +0.210  g_response[1].u_port.write_data[1]        u_resp1.u_macro A_DIN[1]                         1.783 / 0.402 as in func4
shift  fast   setup +5.659  rst_n (port), recovery                    u_control.pass_index[0] RESET_B                  0.004 / 2.240 19 stages of reset buffers
shift  fast   hold  +0.083  g_bank[0].u_port.write_data[32]           u_bank0.u_macro A_DIN[32]                        0.695 / 0.368 as in func4
====== ====== ===== ======= ========================================= ================================================ ============= =============================================================

jd_top
------

====== ====== ===== ======= ========================================= ================================================ ============= =============================================================
mode   corner check slack   from                                      to                                               launch / data largest stages
====== ====== ===== ======= ========================================= ================================================ ============= =============================================================
func4  slow   setup +0.579  u_builder.token[6][1]                     u_builder.energy[20]                             3.497 / 6.802 _47849_ nor2b_1 0.819, _47850_ inv_1 0.538, token clk-to-q 0.389, 34 stages
func4  slow   hold  +0.286  u_matched_filter.u_even.entry[10][22]     u_resp1.read_data[0] SCD                         3.092 / 0.327 clk-to-q 0.326, scan input direct
func4  fast   setup +3.035  sym_ready (port)                          u_output.u_fifo.head_data[0]                     4.671 / 1.241 input38153 dlygate4sd3_1 0.268, _62744_ nand2_2 0.138, 15 stages
func4  fast   hold  +0.109  u_matched_filter.accumulator[12][101]     u_output1.read_data[8] SCD                       1.294 / 0.178 clk-to-q 0.135, hold47923 buf_1 0.043
shift  slow   setup +1.453  rst_n (port), recovery                    u_sample_in.framing_error RESET_B                0.031 / 6.298 43 stages of the reset tree
shift  slow   hold  +0.286  u_matched_filter.u_even.entry[10][22]     u_resp1.read_data[0] SCD                         3.092 / 0.327 as in func4
shift  fast   setup +5.301  rst_n (port), recovery                    u_sample_in.framing_error RESET_B                0.014 / 2.603 43 stages of the reset tree
shift  fast   hold  +0.109  u_matched_filter.accumulator[12][101]     u_output1.read_data[8] SCD                       1.294 / 0.178 as in func4
====== ====== ===== ======= ========================================= ================================================ ============= =============================================================

What limits the speed
---------------------

Both slow setup limits are long arithmetic paths with one weak gate on a
large net. In the partition, the step code's decode (``_38731_``, an
``sg13g2_inv_1`` driving 108 fF with a 0.68 ns output slew) feeds the
lanes' sum registers through 32 stages, and the capture register's clock
arrives 0.41 ns before the launch register's. In the top, a ``nor2b_1`` and
an ``inv_1`` in the response builder's energy sum take 1.36 ns of its
6.80 ns. Neither level has a path that the plan's 125 MHz leaves short: the
partition has 0.159 ns and the top 0.579 ns at slow with the 0.25 ns setup
uncertainty, and the partition's own minimum period in its slow view is
7.749 ns. Hold is closest at the SRAM data inputs, whose hold time at the fast
corner (0.39 ns) the flow covers with hold buffers and 0.1 ns of margin.

The next steps would be, in this order: size the step-code decode for its
fanout, or give each lane pair its own copy of the step_code register, which
would take the 0.61 ns gate and much of the 0.41 ns skew off the partition's
path; balance the clock of the lanes' sum registers against the
controller's; and pipeline the builder's energy sum, if its schedule leaves a
cycle for it, which was not checked. Each is an RTL or placement change that
would need the review and sign-off of a change after RTL freeze; none was
tried.
