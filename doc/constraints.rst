Constraints
===========

Both levels are timed in the three modes of the specification: func4 with all
four stages running, func2 with stages 3 and 4 off, and scan shift. Each
level and mode has one SDC file that sets the mode's figures and case
analysis and then reads the level's common file, in which the constraints are
grouped by clock and interface. The partition has one file for both
functional modes, because its ports see the same routes in both.

======== =========== ==================================== ==================================
level    mode        mode file                            common file
======== =========== ==================================== ==================================
jd_top   func4       ``constraints/jd_top_func4.sdc``     ``constraints/jd_top.sdc``
jd_top   func2       ``constraints/jd_top_func2.sdc``     ``constraints/jd_top.sdc``
jd_top   shift       ``constraints/jd_top_shift.sdc``     ``constraints/jd_top.sdc``
jd_stage func4/func2 ``constraints/jd_stage_func.sdc``    ``constraints/jd_stage.sdc``
jd_stage shift       ``constraints/jd_stage_shift.sdc``   ``constraints/jd_stage.sdc``
======== =========== ==================================== ==================================

The power intent of the top is ``upf/jd_top.upf`` (see Power intent below).

Clocks
------

clk and ring_clk are created on their ports with the periods of
:doc:`specification` (Clocks and resets), and every mode carries the
specification's uncertainty. Cell and net delays are derated by 5%, early and
late. The SRAMs have views at all three corners, so no instance needs the
wider derate of a typical-only view.

The clocks are ideal until the clock tree is built. The flow then sets the
Tcl variable ``clock_tree_built`` to 1 and reads the file again before timing
repair. From then on the clocks are propagated, and every port delay counts
from the register whose clock arrives nearest the mean arrival of its clock
(``at_mean_arrival`` from the sign-off command's SDC procedures), so that a budget does not
depend on the insertion delay of the tree.

Fan-out is limited to 8, as the kit's Liberty requires, and transitions to
1.0 ns, the default limit of the SRAM views. The SRAM clock, address and data
pins keep their own tighter limit of 0.6 ns from Liberty.

Modes
-----

===== ========= ======= ========================================================
mode  scan_mode scan_en clamps of stages 3 and 4
===== ========= ======= ========================================================
func4 0         0       timed through, as the sequencer opens and closes them
func2 0         0       held closed by case analysis
shift 1         1       open, since scan_mode forces isolation off
===== ========= ======= ========================================================

In func2, VDD_SW is cut and the outputs of stages 3 and 4 have no defined
value. The isolation register and the ring domain's joined state hold every
clamp closed for the whole mode, so the case analysis puts the clamp
enables at their closed values: 0 on pin B of every AND clamp and 1 on pin B
of the OR clamp of stage 3's up_ready. Nothing that starts in stages 3 and 4
is then timed, and the paths that open and close the clamps are timed in
func4, where they switch. The clamps are found by their instance names
(``*u_clamp_*``) and kit cells (``sg13g2_and2*``, ``sg13g2_or2*``), so the
flow must keep them as they are, with no pin swap.

In shift, both clocks run at 40 ns and only the chains are timed.
scan_en and scan_mode are held high, and the functional data inputs of every
scan flop are cut.

Top-level ports
---------------

The port delays of jd_top are the specification's limits. Every input is
driven by ``sg13g2_buf_2`` and every output loaded with 20 fF. Minimum delays
are 0 throughout.

====================================================================== ======== ======== =========
ports                                                                  clock    func, ns shift, ns
====================================================================== ======== ======== =========
smp_valid, smp_last, smp_data, sym_ready, scan_in[2:0] (inputs)        clk      3.2      16
est_valid, est_last, est_data, pwr_off_req (inputs)                    clk      3.6      16
smp_ready, est_ready, sym_*, pwr_off_ack, scan_out[2:0] (outputs)      clk      4.0      16
ring_in_*, ring_out_*, scan_in[3], scan_out[3]                         ring_clk 20       16
====================================================================== ======== ======== =========

The shift figures are 40% of the tester's 40 ns period. rst_n, ring_rst_n,
scan_en and scan_mode have no budget (see Exceptions).

Partition port budgets
----------------------

Every port of jd_stage but the clocks, resets, stage_id, scan_en, scan_mode
and dn_ready is registered at the pin, so each port path runs from a register
in one partition to a register in the next one or in the top. dn_ready selects
the load of the two-entry output skid, so its side is the pin buffer, a buffer
tree over the skid's flops, one mux level and setup. A path of the core clock
must fit the period less the setup uncertainty, 7.75 ns. The partition keeps a
quarter of the period for its side of every port path, and the remainder is
the port delay:

.. code-block:: text

   port delay = 0.75 T - 0.25 ns      5.75 ns at 8 ns, 37.25 ns at 50 ns, 29.75 ns at 40 ns

The partition's side is the clock-to-output and pin buffer of an output
register, or the pin buffer and setup of an input register. At the slow
corner with the derate it takes about 0.8 ns of the 2.0 ns. A path between two
partitions leaves the top 7.75 - 2 x 2.0 = 3.75 ns, and a tap, which ends at
the tap bypass register of the top, leaves it 5.75 ns.

The routes follow from the floorplan in :doc:`implementation`. The wire
figures are those of Metal4 (0.63 ohm and 0.17 fF per um), and the top is
allowed 0.3 ns for the difference between the mean clock arrivals of two
partitions, which its tree balances in pairs. That allowance is part of each
figure below.

========================================= =================================== ========= =========
path                                      route                               need, ns  share, ns
========================================= =================================== ========= =========
stage 1 to 2 and 3 to 4 (links, scan)     26 um straight across the row       0.4       3.75
                                          channel
stage 2 to 3                              up to about 250 um through the      0.5       3.75
                                          north margin, between the two pin
                                          groups beside the central channel
stage 3 up_ready to stage 2 dn_ready      as above, through the OR clamp at   0.7       3.75
                                          the central channel's north end
taps of stages 2 and 4                    about 1,200 um from the die's       1.9       5.75
                                          middle down the central channel to
                                          the hub, AND clamp (stage 4), tap
                                          bypass mux and register setup
stage 2 ring output (ring_clk)            about 2,200 um down the whole       2.5       24.75
                                          central channel to the ring bypass
========================================= =================================== ========= =========

The tap figure counts three repeaters on the 1,200 um (0.76 kohm, 200 fF),
about 0.25 ns each with its segment, then 0.15 ns for the clamp, 0.25 ns for
the mux and 0.15 ns of setup. Every route keeps more than half of the top's
share as margin. In shift, a chain between two partitions takes the route of
its link and leaves the top 19.75 ns.

=============================================================== ======== ======== ========= =====
ports                                                           clock    func, ns shift, ns load
=============================================================== ======== ======== ========= =====
up_valid, up_kind, up_last, up_data, dn_ready, scan_in[2:0]     clk      5.75     29.75
up_ready, dn_valid, dn_kind, dn_last, dn_data, scan_out[2:0]    clk      5.75     29.75     20 fF
tap_valid, tap_last, tap_data                                   clk      5.75     29.75     50 fF
ring_in_valid, ring_in_data, scan_in[3]                         ring_clk 37.25    29.75
ring_out_valid, ring_out_data                                   ring_clk 37.25    29.75     50 fF
scan_out[3]                                                     ring_clk 37.25    29.75     20 fF
=============================================================== ======== ======== ========= =====

Minimum delays are 0, so each partition holds its own side of hold. The top
repairs hold on its channel nets for the skew between two partitions. Every
input is driven by ``sg13g2_buf_2``, which stands for the top's repeaters. The
taps and the ring output run down the central channel, and their 50 fF are
the first 250 um of route before the top's first repeater, with that
repeater's input. The same figures stand as [[timing.port]] entries in
``signoff/jd_stage.toml``, so sign-off holds the file to them.

Exceptions
----------

Every exception has its reason in a comment above it in the file. None is a
blanket, and no clock group is used.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - exception
     - level
     - modes
     - reason
   * - case analysis 0 on scan_mode and scan_en
     - both
     - func4, func2
     - functional use
   * - case analysis 1 on scan_mode and scan_en
     - both
     - shift
     - the tester holds both high while it shifts
   * - case analysis on pin B of every ``*u_clamp_*`` cell
     - jd_top
     - func2
     - stages 3 and 4 are off and their clamps closed
   * - max delay of 8.0 ns, ignoring clock latency, from clk to ring_clk
       and from ring_clk to clk
     - both
     - all
     - every crossing passes jd_sync, or is data held stable behind a
       synchronized request, so one core period bounds it
   * - false path for hold between clk and ring_clk, both ways
     - both
     - all
     - the clocks are asynchronous
   * - max delay of 8.0 ns from rst_n and ring_rst_n, false path for hold
     - both
     - all
     - asserted asynchronously and released through jd_reset_sync
   * - max delay of 8.0 ns to the rst_n and ring_rst_n pins of u_stage1 to
       u_stage4, false path for hold
     - jd_top
     - all
     - each stage synchronizes the release inside
   * - max delay of 8.0 ns from stage_id, false path for hold
     - jd_stage
     - all
     - tied in the top
   * - max delay from scan_en, 23.75 ns at jd_top and 10.0 ns at jd_stage,
       false path for hold
     - both
     - flow only
     - the tester switches scan_en 16 ns into its 40 ns cycle
   * - false path from scan_mode
     - both
     - flow only
     - set before a test and held through it

A synchronizer passes a change no sooner than one period of its own clock,
8 ns on clk and 50 ns on ring_clk. The settings copy and the status copy are
held stable from the request until the acknowledge has come back through a
synchronizer, so data that arrives within 8.0 ns has settled well before it
is loaded. The resets and stage_id carry an input delay of 0 on their own
clock, taken from the clock's source and not from the registers' mean
arrival, so that their bound counts from the port. An asynchronous or tied
input has no relation to the clock tree, and an input delay at the mean
arrival would have spent a quarter of the bound before the port.

The partition's timing views are written with scan_mode held low, so that
rst_n reaches only the synchronizers' first stages in them. Left free,
scan_mode would give rst_n the path around jd_reset_sync to every flop of
the partition, some 4 ns, which only shift mode has and which the
partition's own sign-off in shift times.

The flow leaves scan_en and scan_mode free, so that it also times and repairs
the paths that only shift uses. scan_en switches between shift and capture
within a test, driven 16 ns into the tester's 40 ns cycle like every input in
shift. Its bound at the top is the rest of that cycle less the setup
uncertainty, 40 - 16 - 0.25 = 23.75 ns, and the partition keeps a quarter of
the cycle (10 ns) for its side, as it does for its ports in shift. scan_mode
never changes during a test, so no path starts at it. It is still not held at
0 in the flow, because the resets that pass around jd_reset_sync and the top's
scan outputs are selected by scan_mode and would otherwise go untimed there.

Flow settings
-------------

The files read three Tcl variables. Sign-off sets clock_tree_built to 1 and
leaves the other two unset.

==================== ==========================================================
variable             effect when set to 1
==================== ==========================================================
clock_tree_built     clocks propagated, port delays from the mean arrival
scan_controls_free   jd_top_func4 and jd_stage_func leave scan_en and scan_mode
                     free, with an input delay of 0 and the exceptions given
                     above, so that the flow repairs the shift paths as well
skip_port_drivers    jd_stage.sdc sets no driving cell, for writing the
                     partition's timing views, which would otherwise count the
                     driver into every arc
==================== ==========================================================

Power intent
------------

``upf/jd_top.upf`` describes two domains. PD_AON holds the top's own scope,
with u_stage1 and u_stage2, and PD_SW holds u_stage3 and u_stage4. VDD and
VSS supply PD_AON, VDD_SW and VSS supply PD_SW, and each has a supply port of
the same name. The switch that cuts VDD_SW is outside the block, so the file
describes no power switch and VDD_SW enters on its own port.

The clamps are jd_clamp_and and jd_clamp_or cells that the RTL instantiates in
jd_top. Four isolation strategies describe them, all at location parent.

========= ================================================= ===== ======================================
strategy  outputs                                           clamp control
========= ================================================= ===== ======================================
iso_core  stage 4's tap_valid, tap_last, tap_data           0     the sequencer's isolation register
                                                                  (u_power_seq/isolate), isolating when
                                                                  high
iso_ready stage 3's up_ready                                1     as iso_core
iso_ring  stage 4's ring_out_valid, ring_out_data           0     the ring domain's joined state
                                                                  (u_ring_bypass/joined), isolating
                                                                  when low
iso_scan  stage 4's scan_out                                0     scan_mode, isolating when low
========= ================================================= ===== ======================================

The other outputs of stages 3 and 4 stay inside PD_SW or are left open, and
scan_mode forces every clamp open.

OpenROAD's read_upf runs create_power_domain and set_isolation as written.
It has no supply commands and no element lists for an isolation strategy, so
the supply ports, nets and domain supplies, and each strategy's pins, stand in
a block that runs only in a reader that has create_supply_net. For OpenROAD
that block is descriptive only, so a flow that runs there must give the
domains their supplies by name. The isolation strategies are descriptive in
every reader: no strategy names an isolation cell, so nothing is inserted.
PD_AON is the only domain without elements, which is how the grid script
tells the top's own domain.

Supply taps
-----------

Sign-off feeds each supply only at its TopMetal2 taps, which [power] in
``signoff/jd_top.toml`` lists: six for VDD, six for VSS and four for VDD_SW.
They are the points of the tap rule in :doc:`implementation`, worked out for
the present floorplan (die of 3,597.12 x 2,766.96 um), each moved to the
nearest strap of its net. The strap places assume that the TopMetal2 pairs
start 16 um above the core's lower edge at a pitch of 64 um, VDD first. A
source that misses its strap fails the drop check, so the points are worked
out again whenever the floorplan or the grid changes.
