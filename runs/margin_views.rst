Setup margin and bounded timing views (layout-15)
=================================================

The specification asks for 0.40 ns of setup slack beyond the uncertainty at
every mode and corner, at both levels, and for partition timing views that
bound flat timing. Release 1.0 signed the partition off at +0.159 ns, and its
views, written from the flow's nominal wires, gave clock-to-output up to
0.264 ns short of flat timing at slow. Layout-15 is the result of the runs
below.

Partition: why the worst path kept a weak gate
----------------------------------------------

The worst slow path of release 1.0 ran from ``u_control.step_code[16]``
through its decode to the lanes' sum registers::

    6  107.7645  0.6806  0.6125  3.4709 ^ _38731_/Y (sg13g2_inv_1)
    ...
                                 0.1588   slack (MET)

The inverter broke no limit: its 0.68 ns slew lies under 85% of the 1.0 ns
that the constraints allow, so electrical repair left it. Setup repair aimed
at 0 ns behind the clock tree and on the global routes, and at 0.2 ns on the
router's extracted wires, which were read at nominal capacitance. The path
met those aims, so nothing sized it. The capture register's clock arrived
0.41 ns before the launch register's, because the tree builder, which has no
skew limit, spends skew on the paths that it sees at placement.

Each step below was routed from the same placement (layout-9) and timed on
the open extractor's wires at sign-off's slow factor, which reproduced
sign-off's +0.159 ns on release 1.0.

===== ================================================= ======== ============ ==========================================
run   change                                            slow     cell area    worst path
===== ================================================= ======== ============ ==========================================
base  release 1.0                                       +0.16    1,346,992    step_code[16] to a lane's sum register
A     tree skew limited to 0.12 ns                      +0.13    1,352,494    u_update difference register
B     A, setup aim 0.5 ns at every repair               +0.36    1,353,791    u_bank1 read (A_DOUT[39]) to its capture flop
C     aim 0.5 ns, no skew limit                         +0.37    1,347,239    u_input gain ring
D     C, capture flops set under their SRAM pins        +0.44    1,344,646    u_output windows_done
E     D, tree skew limited to 0.2 ns                    +0.42    1,348,705    u_update difference register
F     D with the aim at 0.6 ns                          +0.55    1,345,819    u_output windows_done
===== ================================================= ======== ============ ==========================================

Slack is in ns and cell area in um2. The skew limit balanced the tree within
0.10 to 0.12 ns, but only by building every branch out to the slowest
(latency 2.24 to 2.34 ns against 1.21 to 2.10 ns, 13 levels), and both
attempts lost slack, so the tree keeps no limit. The raised aim sized the
step-code decode (0.64 ns on that path in F). The capture flops of the
partition's SRAMs had drifted toward their loads, which left an SRAM output
at 55.7 fF and made the 512x64 read the worst path in B. Set under their pins
as at the top, the worst output load is 9.6 fF. F was kept. Giving each lane
pair its own copy of the step-code register was not needed, so the RTL is
unchanged.

Extraction
----------

Sign-off extracts the routed DEF with OpenROAD and the kit's pattern rules,
and scales the capacitance by 1.12 at slow and 0.88 at fast. The flow
extracted with the router's own engine at nominal capacitance. On release
1.0's partition the two read (total capacitance over all nets):

====================================================== ========= ==========
extraction                                             total     against
                                                                 sign-off
====================================================== ========= ==========
sign-off                                               393.90 pF
router, as the flow ran it                             410.15 pF +4.13%
router, without its patches                            407.10 pF
router, without patches and via pads                   400.51 pF
router, also without the cells' pin metal              395.07 pF +0.30%
router's older engine                                  399.28 pF +1.36%
router's older engine, coupling reach of 3 tracks      396.77 pF +0.73%
open extractor on the flow's DEF                       393.90 pF identical
====================================================== ========= ==========

The router counts its patches, the via landing pads and the cells' pin metal,
which sign-off leaves out, and no setting switches these off. Its older
engine matches the total within 1.4%, and within 0.7% with a shorter
coupling reach, but nets under 20 um read 8% more and only one net in six is
within 1%. Timing views written from these wires missed the view bound by
20 to 41 ps on clock-to-output at slow (runs G and H, func4)::

    clock-to-output max: 1112 arcs, pessimism min -0.0203 mean -0.0073 max +0.0070, 503 beyond the bound
    clock-to-output max: 1112 arcs, pessimism min -0.0414 mean -0.0159 max +0.0048, 668 beyond the bound

The flow therefore writes the routed DEF and extracts it with the open
extractor and the kit's rules, which gave the same SPEF as sign-off's method
line for line, and reads it with sign-off's factor at each corner. The
router's repair on extracted wires keeps its own engine, which the aim of
0.6 ns covers.

Top: the abstract and the last marker
-------------------------------------

On the new partition the top's router left two Metal4 spacing faults at
dn_data[59] of u_stage1 and u_stage2, and the last route of the ECO stage
never reached its antenna cure (100 nets). The partition's router had joined
that pin at its outer end, and the abstract, whose shapes grew by one
spacing to merge, turned the join and its neighbours' wiring into
obstructions over the pin. An attempt with routing obstructions beside the
partition's pins made it worse (61 faults), because the abstract merged them
over the pins. With the abstract's shapes kept as drawn the top routed clean.

That abstract held 2.3 million shapes (100 MB). Sign-off's check of the top's
routing on it, in clean-5, took 26 and 39 minutes for the first two strips of
the die, where release 1.0's took 4 to 5 minutes a strip with fewer strips,
and was stopped after 75 minutes. The abstract now keeps the shapes within
10 um of the partition's edges as drawn and closes the busy layers inside
(2,140 shapes), which the top's own obstructions over the partitions close
anyway.

A later build left one open at the top's input pin smp_data[35], where the
wire ended 0.1 um beside the pin. It stood through three rounds of the
router, through a route with another seed, through a route with the 34 nets
within 5 um taken up, and through a route of that net first. Taking up the
nets around the marker and routing the marked net first cleared it, and the
ECO stage now does so for every marker that the router leaves.

With that abstract the top's whole flow took 1.7 minutes, against 14 with the
drawn one. With every setup repair aimed at 0.6 ns the top's repair buffered
u_resp0's read nets in the band, and the global route after it ended 21
tracks over on 21 edges, against 10 in release 1.0. Aimed at 0.5 ns, the same
placement ended 10 tracks over on 10 edges, with +0.70 ns by the flow's
timing on the open extractor's wires and no router or antenna fault, so the
top's aim is 0.5 ns. Layout-15 is this top on the partition above.

=========================================== ==================== ====================
figure                                      release 1.0          layout-15
=========================================== ==================== ====================
partition setup slack, slow (sign-off)      +0.159 ns            +0.486 ns
partition hold slack, fast (sign-off)       +0.083 ns            +0.088 ns
partition cell area                         860,430 um2          859,253 um2
partition power (workload)                  61.3 mW              61.4 mW
partition worst SRAM output load            55.7 fF              9.6 fF
top global route over the adjusted capacity 10 tracks, 10 edges  10 tracks, 10 edges
top router and antenna faults after ECO     0 and 0              0 and 0
=========================================== ==================== ====================

The partition's figures are from sof-stage-8, a sign-off run on layout-15
before the clean run. Its worst path is now a port path, from dn_ready (5.75 ns
outside) to ``u_output.dn_data[62]``, where the capture register's clock
comes 0.34 ns before the registers' mean arrival, from which the port budget
counts. The flow's own reports read the constraints before the wires, so
their port budgets count from a mean taken on estimated wires, and their
port paths read up to 0.06 ns better than sign-off's. That run failed only
its record check, since runs/signoff.csv still held release 1.0's setup
slack.
