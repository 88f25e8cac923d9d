Worst paths at sign-off
=======================

The worst setup and hold path of each level, mode and corner of release 1.2,
commit 3d5fb8f (runs rel-stage-6 and rel-top-5), from the sign-off
command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, tabulated by
``scripts/worst_paths.py``. The release runs read the same layouts as
clean-8 (sof-stage-14, sof-top-21). Times are in ns: launch is the clock's
arrival at the start register (a dash for a port), data the arrival at the
end pin, and the largest stages are the two slowest cells after the launch.
The max checks of shift include paths bounded by set_max_delay.

jd_stage
--------

====== ====== ===== ======= ============================================ ============================================ =============== ========================================
mode   corner check slack   from                                         to                                           launch / data   largest stages
====== ====== ===== ======= ============================================ ============================================ =============== ========================================
func2  slow   setup +0.511  up_data[7]                                   u_input.capture_data[7]$_DFF_P_              - / 8.652       dlygate4sd3_1 0.660, buf_4 0.116, 2 stages
func2  slow   hold  +0.310  g_response[0].u_port.write_data[0]$_DFF_P_   u_resp0.u_macro                              1.888 / 2.356   sdfrbpq_1 0.346, buf_1 0.122, 2 stages
func2  fast   setup +1.360  dn_ready                                     u_output.dn_data[53]$_DFFE_PP_               - / 7.036       a21oi_2 0.084, buf_2 0.071, 8 stages
func2  fast   hold  +0.114  u_decision.soft_next[6][10]$_DFF_P_          u_decision.soft_current[6][10]$_DFF_P_       0.748 / 0.894   sdfrbpq_1 0.146, 1 stages
func4  slow   setup +0.511  up_data[7]                                   u_input.capture_data[7]$_DFF_P_              - / 8.652       dlygate4sd3_1 0.660, buf_4 0.116, 2 stages
func4  slow   hold  +0.310  g_response[0].u_port.write_data[0]$_DFF_P_   u_resp0.u_macro                              1.888 / 2.356   sdfrbpq_1 0.346, buf_1 0.122, 2 stages
func4  fast   setup +1.360  dn_ready                                     u_output.dn_data[53]$_DFFE_PP_               - / 7.036       a21oi_2 0.084, buf_2 0.071, 8 stages
func4  fast   hold  +0.114  u_decision.soft_next[6][10]$_DFF_P_          u_decision.soft_current[6][10]$_DFF_P_       0.748 / 0.894   sdfrbpq_1 0.146, 1 stages
shift  slow   setup +4.449  stage_id[2]                                  u_decision.weight[2]$_DFF_P_                 - / 3.080       buf_1 0.455, inv_2 0.430, 10 stages
shift  slow   hold  +0.310  g_response[0].u_port.write_data[0]$_DFF_P_   u_resp0.u_macro                              1.888 / 2.356   sdfrbpq_1 0.346, buf_1 0.122, 2 stages
shift  fast   setup +6.714  stage_id[2]                                  u_decision.weight[2]$_DFF_P_                 - / 1.130       nor2b_1 0.153, buf_1 0.149, 10 stages
shift  fast   hold  +0.114  u_decision.soft_next[6][10]$_DFF_P_          u_decision.soft_current[6][10]$_DFF_P_       0.748 / 0.894   sdfrbpq_1 0.146, 1 stages
====== ====== ===== ======= ============================================ ============================================ =============== ========================================

jd_top
------

====== ====== ===== ======= ============================================ ============================================ =============== ========================================
mode   corner check slack   from                                         to                                           launch / data   largest stages
====== ====== ===== ======= ============================================ ============================================ =============== ========================================
func2  slow   setup +0.860  sym_ready                                    u_output.u_fifo.head_data[1]$_DFFE_PP0P_     - / 10.044      a22oi_1 0.619, inv_1 0.523, 10 stages
func2  slow   hold  +0.287  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             3.267 / 4.049   sdfrbpq_1 0.311, buf_2 0.222, 4 stages
func2  fast   setup +3.139  sym_ready                                    u_output.u_fifo.head_data[5]$_DFFE_PP0P_     - / 5.931       dlygate4sd2_1 0.194, nand2_2 0.133, 15 stages
func2  fast   hold  +0.090  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             1.345 / 1.649   sdfrbpq_1 0.128, buf_2 0.080, 4 stages
func4  slow   setup +0.860  sym_ready                                    u_output.u_fifo.head_data[1]$_DFFE_PP0P_     - / 10.044      a22oi_1 0.619, inv_1 0.523, 10 stages
func4  slow   hold  +0.287  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             3.267 / 4.049   sdfrbpq_1 0.311, buf_2 0.222, 4 stages
func4  fast   setup +3.139  sym_ready                                    u_output.u_fifo.head_data[5]$_DFFE_PP0P_     - / 5.931       dlygate4sd2_1 0.194, nand2_2 0.133, 15 stages
func4  fast   hold  +0.090  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             1.345 / 1.649   sdfrbpq_1 0.128, buf_2 0.080, 4 stages
shift  slow   setup +2.617  rst_n                                        u_output.u_fifo.head_data[61]$_DFFE_PP0P_    - / 5.091       buf_1 0.442, buf_1 0.374, 23 stages
shift  slow   hold  +0.287  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             3.267 / 4.048   sdfrbpq_1 0.311, buf_2 0.222, 4 stages
shift  fast   setup +5.911  rst_n                                        u_matched_filter.pair[3]$_DFFE_PP0P_         - / 1.985       buf_1 0.165, buf_1 0.162, 18 stages
shift  fast   hold  +0.090  u_sample_in.data_q[17]$_DFF_P_               u_input1.u_macro                             1.345 / 1.649   sdfrbpq_1 0.128, buf_2 0.080, 4 stages
====== ====== ===== ======= ============================================ ============================================ =============== ========================================
