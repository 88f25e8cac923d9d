Partition routing: the pin channels' spare rows
================================================

The partition with buffered ports and the new slew and setup margins (commit
90ed3d4) stalled in detailed routing. After 40 minutes the router still
stood at 57 violations, Metal5 and TopMetal1 spacing over the top of u_bank0,
and the run was stopped. The violations lay between logic nets (for example
``u_decision.weight[6]``) that crossed the SRAM beside the mouth of u_bank1's
pin channel.

Global routing of the same database had reported the cause::

    [WARNING GRT-9016] 1733 gcell edges exceed the adjusted capacity by 4237 tracks
    ... the tightest area is near (734.4, 676.8) um

Each pin channel is 24 to 25 rows high, because the rows that the partition
has beyond its macro column are shared out among the channels. The placer
filled them. One channel held 2,846 cells, of which about 270 were the SRAM's
own pin flops; the rest were logic of u_input, u_decision, u_control and the
bank ports, whose nets all leave eastward through the channel's mouth.

Three placements were made from one grid (2_pdn of commit 90ed3d4), each
followed by the clock tree and a global route with the flow's settings:

========== ================================================ ================== =========== ======
run        spare rows of each channel                       GR overflow        setup, GR   hold
========== ================================================ ================== =========== ======
exp-base   open                                             4,237 on 1,733     -0.13 ns    -0.10
exp-A      partial blockage, 30% density                    341 on 266         +0.28 ns    +0.01
exp-B      soft blockage                                    19 on 19           +0.42 ns    -0.20
========== ================================================ ================== =========== ======

Overflow is tracks over the adjusted capacity, on that many gcell edges.
Setup and hold are the estimates on global routes, before the route step's
repairs (hold is repaired there). For comparison the layout of commit
ff293fd, which routed clean in 20 minutes, had 3,240 on 1,535.

The floorplan now covers each channel's rows beyond the twelve next to the
pins with a soft blockage (run exp-B). The pin flops keep their rows, and the
spare rows carry wires and take the cells that repairs add late.
