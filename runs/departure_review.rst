Review of the departures: bench runs
====================================

The review of the two departures from the plan (the design review table, rows
D1 to D9) found two serious cases. Both are covered in the testbench at commit
dfcfaa9, and neither needed an RTL change.

D1 asked whether a stage could form the soft decisions of a window from
statistic rows that still held an older window. A checker bound to every
stage in the simulator's RTL runs (``jd_statistic_order_check`` in
``tb/jd_rtl_checks.sv``) records who last wrote each statistic row of both
residual banks and requires every soft-decision read to find the statistic of
its own field and window written by the link input. The RTL forms a window's
decisions only once the link input has counted that window in, and pass p
waits for them, so no read failed.

D2 asked what keeps the controller from cutting VDD_SW while stages 3 and 4
are live, since pwr_off_ack stays high through power-up. A check bound to the
top requires stages 3 and 4 to be isolated, held in core reset and bypassed
in the ring whenever pwr_off_req and pwr_off_ack are both high, and the
bench's power controller asserts the four-phase rule. The run ``power_rearm``
raises pwr_off_req again in the cycle after pwr_off_ack falls::

    [227004 ns] pwr_off_ack low
    [227012 ns] pwr_off_req raised

A field admitted in that cycle ran with four stages and was drained before
the power-down went on, and every field matched the model in its mode.
``snapshot_reset`` puts 5-cycle core resets at four points of the settings
snapshot handshake (D7), writes a stage weight after each, and checks the next
field against the model with the new weight.

``make bench`` (simulator, four states, the RTL checkers added) at commit
dfcfaa9, with the flow's build of that commit:

=========================== ====== ========
run                         result cycles
=========================== ====== ========
workload, seed 1            pass   55,095
single, seed 2              pass   41,853
two_stage, seed 3           pass   36,082
power, seed 4               pass   84,906
core_reset, seed 5          pass   98,148
stall, seed 6               pass   72,283
weights, seed 7             pass   66,312
resets, seed 8              pass   79,073
few_codes, seed 9           pass   54,245
saturation, seed 10         pass   51,488
power_rearm, seed 11        pass   82,837
snapshot_reset, seed 12     pass   67,725
=========================== ====== ========

The D1 checker reported between 10 and 38 completed fields a run, such as
``stage 2: the soft decisions of field 0 read 352 statistics, each after the
link input wrote it``. The compiled simulation of the sign-off command's
bench ran ``power_rearm``, ``snapshot_reset``, ``power``, ``core_reset`` and
``workload`` without the checkers, which that bench may not carry, and all
five passed.

Each new check was seen to fire once on a spoiled copy, kept outside the
project:

=========================== ============================================== ====================================================================================
check                       spoil                                          first failing line
=========================== ============================================== ====================================================================================
statistic order (D1)        decisions of window 9 on read one window early ``ERROR stage 2: soft decision of field 0 window 9 code 0 read row 400 of bank 0 before the link input wrote it``
statistic order (D1)        ``>`` for ``>=`` in the decision's interlock   ``ERROR stage 1: soft decision of field 0 window 0 code 0 read row 384 of bank 0 before the link input wrote it``
live rail (D2)              request raised 30 cycles after it fell         ``ERROR pwr_off_req and pwr_off_ack are high while stages 3 and 4 are live``
four-phase rule, raising    the same request, rule kept in the controller  ``ERROR the power controller raised pwr_off_req while pwr_off_ack was high``
four-phase rule, lowering   request lowered 10 cycles after it rose        ``ERROR the power controller lowered pwr_off_req while pwr_off_ack was low``
=========================== ============================================== ====================================================================================

The third spoil shows what the four-phase rule protects. A controller that
breaks it sees both signals high during the 16 cycles between the release of
the stages' core resets and the release of isolation, so the rule is a
requirement on the controller, stated in the interface's Power control
section and the integration notes.

The checkers look inside the RTL, so they do not run on the netlists, and
the sign-off command's bench does not carry them.
