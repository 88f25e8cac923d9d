Partition timing views against flat timing
==========================================

``make timing-model-check`` (``scripts/timing_model_check.tcl``) compares
the partition's Liberty views, one corner a session, with flat timing of the
partition's boundary at the top, in func4 and func2, for all four instances.
The flat design is that of ``make flat-timing``: the partition as its
netlist, with the sign-off command's extraction of both levels at the corner.
For an input pin, the view's setup or hold constraint, looked up at the flat
design's slews, stands against the flat figure from the pin to its first
register inside, that register's check, less the clock path from the
partition's clock pin. For an output pin, the view's clock-to-output, looked
up at the top's load, stands against the flat delay from the clock pin to the
pin's driver. Each figure is taken with the derates of the constraints (5%
early and late) and once more without them.

The figures below are from clean-4 (commit 9cd34b8), where the check ran in
``make signoff`` after both sign-off runs and passed at every corner::

    timing model check slow: 5828 arcs compared, 70 view-only, 8 flat-only: PASS
    timing model check typ: 5828 arcs compared, 70 view-only, 8 flat-only: PASS
    timing model check fast: 5828 arcs compared, 70 view-only, 8 flat-only: PASS

The check fails on an input it cannot read, a SPEF of the wrong design, a
view of the wrong corner, and an arc that only one side has without a reason
by design. ``make timing-model-check-bad`` shows two of these: a copy of the
slow view with the setup arc of up_data[5] taken out
(``tests/cases/spoil_timing_view.py``) is refused with
``func4 u_stage1 up_data[5] clk input setup: UNEXPLAINED`` on all four
instances, and the fast view given as the slow one with
``wrong view: ... is library 'jd_stage_fast', not jd_stage_slow``.

How close the model is
----------------------

Differences are flat minus Liberty, in ns, over both modes and the four
instances, one arc per transition. The last column is the mean without the
derates.

====== =================== ===== ======= ======= ======= ==========
corner arc                 arcs  min     mean    max     no derate
====== =================== ===== ======= ======= ======= ==========
slow   input setup         1322  -0.147  -0.024  +0.072  -0.136
slow   input hold          1306  -0.049  +0.027  +0.041  -0.083
slow   clock-to-output max 1600  +0.059  +0.184  +0.264  +0.064
slow   clock-to-output min 1600  -0.114  -0.054  -0.019  +0.064
typ    input setup         1322  -0.114  +0.003  +0.007  -0.067
typ    input hold          1306  -0.009  -0.006  +0.002  -0.074
typ    clock-to-output max 1600  +0.019  +0.067  +0.088  -0.007
typ    clock-to-output min 1600  -0.127  -0.079  -0.034  -0.007
fast   input setup         1322  -0.095  +0.014  +0.023  -0.032
fast   input hold          1306  -0.026  -0.020  +0.010  -0.065
fast   clock-to-output max 1600  -0.003  +0.012  +0.023  -0.036
fast   clock-to-output min 1600  -0.131  -0.083  -0.032  -0.036
====== =================== ===== ======= ======= ======= ==========

The compared arcs cover every partition pin that has an arc on both sides:
the ``up_`` and ``dn_`` links, the taps, the ring, scan_in and scan_out, and the
setup arcs of rst_n and ring_rst_n. The input constraints agree within
0.05 ns on all but a few ring_in_data arcs. Clock-to-output is off by a
steady amount, largest at slow, where the flat figure is up to 0.264 ns later
than the view with the derates and 0.120 ns later without them.

The largest differences at slow, each the same on both modes:

================ =============================== ======= ======= =======
arc              pin and instance                view    flat    diff
================ =============================== ======= ======= =======
input setup      ring_in_data[2] fall, u_stage4  1.363   1.216   -0.147
input hold       ring_in_data[1] rise, u_stage4  -0.550  -0.599  -0.049
clock-to-out max dn_data[58] rise, u_stage1      2.763   3.027   +0.264
clock-to-out min scan_out[2] rise, u_stage2      2.590   2.476   -0.114
================ =============================== ======= ======= =======

Causes
------

1. **OCV derate (set_timing_derate -early 0.95 -late 1.05).** The view's clock-to-output
   times carry no derate. Without the derate, flat clock-to-output sits at the same offset for
   max and min (slow +0.064/+0.064, typ -0.007/-0.007, fast -0.036/-0.036 mean). With
   the derate, max grows and min shrinks by about 5 % of the 2.3-3.7 ns figure, which makes
   the +0.18 ns mean at the slow max and the -0.05 to -0.08 ns min at every corner.
   Sign-off with the views derates the view's arc as a cell delay; whether that matches the
   derate that flat timing puts on the inside cells and wires, this check does not show. The view's setup and
   hold constraints, by contrast, match the *derated* flat figures (see 2). The underated flat
   figures sit 0.07-0.14 ns lower, about 5 % of the inside data and clock paths together, so the
   views' input constraints already hold the derate.
2. **Nominal versus corner extraction.** The views come from the flow's own nominal
   extraction (``build/jd_stage/views/jd_stage_<corner>.spef``, ``*C_UNIT 1 PF``). Sign-off
   extracts again with the same rules and via resistances, which gives about 4% less
   capacitance over the partition's nets, and scales it by 1.12 at slow and 0.88 at fast.
   To measure this, the slow check was run once more on the extraction that the view was
   made from (``STAGE_SPEF=build/jd_stage/views/jd_stage_slow.spef
   TOP_SPEF=build/jd_top/final/jd_top.spef``), on layout-13's build, whose partition and
   views are those of layout-14. Slow means, with nominal extraction against with sign-off's:

   ===================  ================  =================  ==================  ==================
   arc type             nominal, derated  sign-off, derated  nominal, underated  nominal, abs<=0.05
   ===================  ================  =================  ==================  ==================
   input setup          -0.0002           -0.024             -0.110              1302 of 1322
   input hold           -0.003            +0.027             -0.110              1306 of 1306
   clock-to-output max  +0.119            +0.184             +0.003              (underated) 1600
   clock-to-output min  -0.111            -0.054             +0.003              (underated) 1600
   ===================  ================  =================  ==================  ==================

   On its own extraction the view reproduces flat timing: hold within 0.005 ns, setup within
   0.005 ns except the ring_in_data arcs below, and underated clock-to-output within 0.026 ns.
   The 12 % higher capacitance of slow sign-off adds about +0.065 ns to clock-to-output
   (the partition's clock tree and output drivers are slower), -0.024 ns to setup and
   +0.030 ns to hold (the clock inside is delayed more than the short data path). Typ (scale 1,
   on sign-off's own extraction) and fast (0.88) show the same thing smaller or reversed:
   -0.007 and -0.036 ns on underated clock-to-output.
3. **Slew and load at the pins.** The lookups use the flat slews and loads. At slow these are
   data 0.06-0.54 ns, the partition's clock pin 0.04-0.07 ns, and the top's load 0 to 0.13 pF. The
   load is 0 on outputs that the top leaves open: tap_* of u_stage1 and u_stage3, and dn_* of
   u_stage4. The views' tables reach 1.0 ns and 0.3 pF. On the nominal extraction the
   remaining difference is at most 0.026 ns, so slew, load and the partition's pin wire together
   account for no more than that. The ``wire`` column runs from the top's driver to the first
   leaf pin inside. It is up to 0.073 ns on the long top links (up_data of u_stage1/u_stage3,
   ring_in_data, the resets), but most of that is the top's wire, which sign-off with the views
   times separately.
4. **ring_in_data fall setup, not explained.** The largest setup differences
   (-0.13 to -0.19 ns, the same with nominal extraction) are the *fall* setup
   arcs of ring_in_data[0] on u_stage1 and u_stage3 and ring_in_data[2] on u_stage4. In
   those views the fall_constraint table is within 0.01 ns of the rise_constraint table (slow
   ``ring_in_data[2]``: 1.331 against 1.319 at the first entry). In the flat design, the
   falling data reaches its worst register (``u_ring.ring_out_data[5]``) 0.23 ns sooner than
   the rising data. The view is pessimistic there. A possible cause is that the view was written
   with scan_en free (``scan_controls_free``, only scan_mode held at 0), while the top holds
   scan_en at 0. This was not checked.

Arcs on one side only
---------------------

These are the same at all three corners. Each is printed by the check and none fails it.

Arcs the model has and flat timing does not time (70 per corner). All of them are pins held
constant at the top, detected from the flat design's logic values:

* ``stage_id[0..2]`` setup to clk and ring_clk, on all four instances in both modes: tied by tie cells;
* ``scan_en`` setup to clk and ring_clk, on all four instances in both modes: case analysis 0 at the top;
* ``dn_ready`` setup and hold, u_stage4 in func4 and u_stage3/u_stage4 in func2: held at 1
  (the end of the chain, and the func2 clamp).

The ``scan_in`` arcs are compared and not left out, because flat timing keeps the scan flops' SCD checks under scan_en = 0.

Arcs that flat timing has and the model leaves out (8 per corner):

* ``rst_n`` hold to clk and ``ring_rst_n`` hold to ring_clk, on u_stage3 and u_stage4 in func4 and
  func2. These are removal paths from the top's reset logic of the switched stages
  into ``jd_reset_sync``. The view has no hold arc by design (the partition's
  ``set_false_path -hold -from [get_ports {rst_n ring_rst_n}]``). ``jd_top.sdc`` intends the same
  with ``set_false_path -hold -to`` the stage reset pins, which a flat path can't end at (STA-3440).

The setup arcs of rst_n and ring_rst_n are compared: within 0.003 ns (ring_rst_n) and
-0.032 ns (rst_n) at slow.

A weakness that the check shows: the slow view's clock-to-output is about
0.065 ns short of the partition's outputs on sign-off's slow wires, so the
top's sign-off, which times the partitions by their views, is that much
optimistic on paths that leave a partition. Flat timing times those paths on
sign-off's wires and passes (runs/flat_timing.rst). Views written from the
flow's extraction scaled for the corner were tried and reverted, since their
minimum period failed the top's sign-off on pessimism (runs/signoff_runs.rst,
layout-14).
