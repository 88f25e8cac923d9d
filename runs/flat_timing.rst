Flat timing against sign-off
============================

``make flat-timing`` times the top with each partition as its netlist, in
every mode, at the slow and fast corners, one corner a session. From commit
afa79e2 it reads the sign-off command's extraction of both levels,
``build/signoff/LEVEL/parasitics/CORNER.spef``, max RC at slow and min RC at
fast, so it runs after both sign-off runs, and it reports the worst slack of
the endpoints held by each level. Flat timing reads the kit's cell Liberty,
as synthesis, the layout flow and, from commit 95b05ab, sign-off do.

The table compares the flat run of clean-4 (commit 9cd34b8) with the
sign-off runs of the same clean run (sof-stage-7 and sof-top-15). Slack is in
ns. Setup is the worst of the max checks (setup, recovery and output) and
hold the worst of the min checks. The sign-off figure of jd_stage is the
partition's own run, with its port budgets; that of jd_top is the top's run,
with the partitions timed by their Liberty views.

========= ===== ====== ========== ========== ====== ========= ========= ======
level     mode  corner flat setup s/o setup  diff   flat hold s/o hold  diff
========= ===== ====== ========== ========== ====== ========= ========= ======
jd_stage  func4 slow   +0.158     +0.159     -0.001 +0.210    +0.210    0.000
jd_stage  func4 fast   +3.468     +1.253     +2.215 +0.083    +0.083    0.000
jd_stage  func2 slow   +0.158     +0.159     -0.001 +0.210    +0.210    0.000
jd_stage  func2 fast   +3.468     +1.253     +2.215 +0.083    +0.083    0.000
jd_stage  shift slow   +6.131     +2.019     +4.112 +0.210    +0.210    0.000
jd_stage  shift fast   +7.595     +5.659     +1.936 +0.083    +0.083    0.000
jd_top    func4 slow   +0.579     +0.579     0.000  +0.285    +0.286    -0.001
jd_top    func4 fast   +2.977     +3.035     -0.058 +0.109    +0.109    0.000
jd_top    func2 slow   +0.579     +0.579     0.000  +0.285    +0.286    -0.001
jd_top    func2 fast   +2.977     +3.035     -0.058 +0.109    +0.109    0.000
jd_top    shift slow   +1.452     +1.453     -0.001 +0.285    +0.286    -0.001
jd_top    shift fast   +5.301     +5.301     0.000  +0.109    +0.109    0.000
========= ===== ====== ========== ========== ====== ========= ========= ======

Every hold figure and every worst path inside a level agrees within 2 ps.
Four differences exceed 20 ps.

jd_stage, setup at fast in func4 and func2 (+2.215 ns). The partition's own
run ends its worst fast path at a port: dn_ready to ``u_output.dn_data[46]``,
+1.253 ns, where dn_ready arrives at the input budget that the partition's
constraints give it against the partition's clock. In the flat design the
same pin is driven by the next stage's up_ready register, which arrives
about 2 ns earlier than the budget at the fast corner. The flat worst path of
the partitions at fast is an internal one at +3.468 ns.

jd_stage, setup in shift (+4.112 ns at slow, +1.936 ns at fast). The
partition's worst shift path is the recovery of rst_n into
``u_decision.next_window[0]``, which its shift constraints bound with a
set_max_delay from the port, with scan_mode passing the reset around the
synchronizer. In the flat design rst_n comes through the top's own reset tree,
and the project's flat constraints bound the whole path from the top's port at
16 ns, so the partition's part of it sees more time.

jd_top, setup at fast in func4 and func2 (-0.058 ns). Both runs find the
output path ``u_output.tap_parity`` to scan_out[1]. The constraints count
port budgets from the registers' mean clock arrival (``at_mean_arrival``).
Sign-off, with the partitions as macros, takes
``u_builder.token[0][5]`` as that register, and the flat run, where the
partitions' registers join the mean, takes
``u_matched_filter.accumulator[1][78]``. The budget starts 78 ps apart, so the
flat run has +2.977 ns and sign-off +3.055 ns on this path, while sign-off's
worst fast setup is the sym_ready input path at +3.035 ns.

What the table does not compare: the typical corner, which flat timing does
not run, and paths through the partitions' views, which only sign-off times.
The partitions' boundary arcs are compared with the views in
``runs/timing_model.rst``.

The flat run still refuses its spoiled inputs (``make flat-timing-bad``): a
partition SPEF of the wrong design and func4 at half the core period. The
run of that target at commit afa79e2, on the build of layout-14, ended with
both refusals.
