Partition timing views against flat timing
==========================================

The partition's Liberty views must bound flat timing. At every corner, each
max arc of a view (clock-to-output, input setup) must be at least as slow as
flat timing of that arc, and each min arc (early clock-to-output, input hold)
at least as fast, within 10 ps, with the derates applied as sign-off applies
them to each side.

``make timing-model-check`` (``scripts/timing_model_check.tcl``) checks that
bound one corner a session, in func4 and func2, for all four instances. It
reads the sign-off command's extraction of both levels at the corner and
times the top three times in one session: once with all four partitions as
their views, as sign-off times the top, and twice with two of them as their
netlists and the SPEF of each read for its instance (u_stage1 and u_stage3,
then u_stage2 and u_stage4). The links between the stages join a partition's
pins directly, so the far end of each link is always a view pin. For an
output it compares the latest and earliest arrival at the top's loads of the
pin's net, for an input the setup and hold required times at the top's
driver. The launching and capturing clocks in the top are the same in every
timing, so a difference is the partition's side. The timer applies the
constraints' derates (5% early and late) as sign-off does: to the view's
clock-to-output, and not to its check arcs, which already hold the inner
paths' derate. Pessimism is view minus flat, signed so that a positive
figure is safe. An arc beyond the bound fails the check, with a line naming
mode, instance, pin, kind, view and flat figure and the excess.

The check also fails on an input it cannot read, a SPEF of the wrong design,
a view of the wrong corner, an arc that only one side has without a reason by
design, a timing with no figures, and an arc kind with nothing compared.
``make timing-model-check-bad`` shows three of these:

- a copy of the slow view with the setup arc of up_data[5] taken out
  (``tests/cases/spoil_timing_view.py``) is refused with
  ``func4 u_stage1 up_data[5] clk input setup: UNEXPLAINED``;
- the fast view given as the slow one is refused with
  ``wrong view: ... is library 'jd_stage_fast', not jd_stage_slow``;
- a copy of the typ view with every clock-to-output table 30 ps faster
  (``spoil_timing_view.py --faster 0.030``) is refused for the bound, with
  all 584 clock-to-output max arcs of func4 beyond it (on clean-4's build).

Views of release 1.0
--------------------

Release 1.0's views were written from the flow's nominal wires. On clean-4's
build the bound fails at every corner (arcs beyond it, worst excess):

====== ===== =============== ===========================================
corner arcs  beyond          worst
====== ===== =============== ===========================================
slow   4852  2,395           0.115 ns, clock-to-output max of u_stage2 dn_data[58]
typ    4852  46              0.015 ns, clock-to-output min of scan_out
fast   4852  2,286           0.054 ns, clock-to-output min of u_stage3 scan_out[0]
====== ===== =============== ===========================================

Views written for the same layout from the router's own extraction read 4.1%
more capacitance than sign-off's and failed the bound on early
clock-to-output by up to 32 ps at slow. From its older engine, which reads
1.4% more, they failed on clock-to-output max by up to 20 ps, and with a
shorter coupling reach (0.7% more) by up to 41 ps (``runs/margin_views.rst``).
The views of release 1.1 are written from the open extractor's SPEF, which
is sign-off's own method, read with the corner's capacitance factor.

Release 1.1
-----------

The views of release 1.1, on the sign-off extraction of sof-stage-11 and
sof-top-19 (clean-6 on commit 261875d, run own-13), pass at every corner
with no arc beyond the bound. own-12, in the project's checkout on the same
layouts (commit 69db162), gave the same figures. Pessimism in ns, view minus flat, positive safe:

====== =================== ===== ======= ======= =======
corner arc                 arcs  min     mean    max
====== =================== ===== ======= ======= =======
slow   input setup         1322  -0.0021 +0.0011 +0.1865
slow   input hold          1306  +0.0010 +0.0014 +0.0027
slow   clock-to-output max 1112  +0.0014 +0.0024 +0.0065
slow   clock-to-output min 1112  -0.0042 -0.0007 +0.0013
typ    input setup         1322  -0.0020 +0.0002 +0.1090
typ    input hold          1306  +0.0011 +0.0014 +0.0025
typ    clock-to-output max 1112  +0.0014 +0.0020 +0.0060
typ    clock-to-output min 1112  -0.0039 -0.0008 +0.0002
fast   input setup         1322  -0.0019 -0.0001 +0.0727
fast   input hold          1306  +0.0011 +0.0014 +0.0024
fast   clock-to-output max 1112  +0.0013 +0.0018 +0.0042
fast   clock-to-output min 1112  -0.0029 -0.0008 +0.0001
====== =================== ===== ======= ======= =======

::

    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check typ: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check fast: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

The views cost the top almost nothing: the mean pessimism of every arc kind
is under 3 ps. The largest safe figures are on input setup of the falling
ring_in_data bits (up to 0.187 ns at slow), where the view's fall table
follows the rise table, which was not looked into further. The worst
shortfalls, 4.2 ps on early clock-to-output and 2.1 ps on input setup, lie
inside the 10 ps of the bound. The same check on clean-5's build (commit
a81ee83, whose partition is the same) gave the same verdicts.

``make timing-model-check-bad`` on this build refuses all three spoiled
inputs. The typ view made 30 ps faster puts all 584 clock-to-output max arcs
of func4 beyond the bound, by 25.5 to 30.1 ps::

    clock-to-output max: 584 arcs, pessimism min -0.0301 mean -0.0295 max -0.0255, 584 beyond the bound

Pins not timed at the top are listed by the check and not failed (287 over
both modes): the outputs that the top leaves open (tap_* of u_stage1 and
u_stage3, dn_* of u_stage4), the pins that ties or case analysis hold
(stage_id, scan_en, scan_mode, dn_ready), u_stage4's scan_out, and in func2
the clamped outputs of u_stage4 and up_ready of u_stage3. The 8 arcs on the
flat side alone are the hold arcs of rst_n and ring_rst_n into u_stage3 and
u_stage4, which the partition's constraints exempt by design. The reset pins
are compared as ordinary recovery checks, without the set_max_delay that
bounds them in sign-off, because a flat path cannot end at a hierarchical
pin.
