Implementation
==============

Rybnik-JD is built in two levels. The partition ``jd_stage`` is placed and
routed once and instanced four times in ``jd_top``, whose own logic and seven
SRAMs stand in a band along the south edge. The partition routes on Metal1 to
TopMetal1 and the top on Metal1 to TopMetal2. Both outlines were computed by
the floorplan scripts from the synthesized netlists at RTL freeze, and are
fixed since, because the top is planned around the partition and the chip
around the top. The other sizes below follow the netlist. Sizes that were
derived from a netlist name it.

Utilization is the area of the standard cells over the core area that the
macros and their keep-outs leave free. Plain flops are counted at the size of
their scan twins, which replace them before the power grid is built. The top
keeps its channels and north margin out, so its utilization is that of the
band.

Partition floorplan
-------------------

In its R0 frame the partition holds its four SRAMs in a column on the west
side and its logic on the east side. From south to north the column holds
``u_bank0``, ``u_bank1``, ``u_resp0`` and ``u_resp1``, all in R0, flush with
the core's west edge. Every SRAM has its pins on its south edge, and a channel
of rows below it holds the capture flops at its read data and the flops that
drive its inputs. Twelve rows (45.36 um) are the least, which give the 140
signals of one macro 216 horizontal tracks on Metal3 and Metal5 toward the
logic. The row next to the pins is kept free for pin access, and a keep-out of
10.08 um separates the east edge of each macro from the logic.

The core was sized from the cell area at 63% of release 1.1's netlist
(774,948 um2 with scan flops). It was made taller than the column, one row at
a time, until four partitions with the top's 30 um channels and a band of
610 um made a die of 1.3:1, and it stays at that size. The rows gained are shared out among
the four pin channels, because cells north of the column could reach the
channels only around the macros. The band of 610 um is the one that holds the
top's cells at 62%. A taller band makes the partition wider and the die larger
at the same aspect, and leaves the top below its utilization, which is why a
band of 700 um gave the top only 46%.

============================================ ======================
figure                                       value
============================================ ======================
cell area with scan flops, release 1.1       774,948 um2
free core area                               1,230,123 um2
macro column with twelve-row channels        808.92 um
pin channels                                 24 to 25 rows (90.72 to 94.50 um)
core                                         1,736.64 x 1,009.26 um
die                                          1,756.80 x 1,031.94 um
core margin                                  10.08 um (x), 11.34 um (y)
============================================ ======================

The pins stand in four groups. Pins on the north and south edges are on
Metal4 at a pitch of 0.96 um, and pins on the east edge on Metal3 at 0.84 um,
except the clocks, resets and test controls, which stand 3.36 um apart so that
the top's clock nets, which are routed with a wider rule, reach their pins clean.
Every pin is 0.3 um wide and 2 um deep, at both levels. The partition's router
joins a pin wherever it finds room, and the abstract shows those joins as
obstructions. With pins 1 um deep these reached down to 0.74 um from the edge,
and the top's router broke Metal4 spacing to them at three partition pins.
With the abstract's shapes grown by one spacing to merge, a join at the outer
end of dn_data[59] merged with its neighbours' wiring into obstructions over
the pin, and the top's router broke Metal4 spacing there on u_stage1 and
u_stage2. The abstract therefore keeps the shapes along its edges as drawn.

======= ============================ ===================================================
edge    place                        pins, in order
======= ============================ ===================================================
south   east end, from 20.16 um      up_valid, up_ready, up_kind, up_last, up_data[0] to
        westward                     [63], ring_in_data[0] to [7], ring_in_valid,
                                     scan_in[0] to [3]
north   east end, from 20.16 um      dn_valid, dn_ready, dn_kind, dn_last, dn_data[0] to
        westward                     [63], ring_out_data[0] to [7], ring_out_valid,
                                     scan_out[0] to [3]
east    south end, from 20.16 um     tap_valid, tap_last, tap_data[0] to [15]
        northward
east    middle, centred              clk, rst_n, ring_clk, ring_rst_n, scan_en,
                                     scan_mode, stage_id[0] to [2], from south to north
======= ============================ ===================================================

Each ``dn_`` pin stands at the same x as its ``up_`` pin. Two partitions in the
same orientation, one above the other, therefore face each other pin for pin
across the row channel, and a partition turned by R180 keeps that property.

Top floorplan
-------------

The die is 1.3:1 with its long side south. The four partitions stand in two
columns above the band, with plain channels between them.

========== ============ =========== ======== =====================================
instance   place        orientation rail     logic faces
========== ============ =========== ======== =====================================
u_stage1   lower left   R0          VDD      central channel, input to the band
u_stage2   upper left   R0          VDD      central channel
u_stage3   upper right  R180        VDD_SW   central channel
u_stage4   lower right  R180        VDD_SW   central channel, output to the band
========== ============ =========== ======== =====================================

The central channel is 29.76 um wide (62 sites) and the channel between the
rows and the north margin are 26.46 um high (7 rows). The central channel holds
62 Metal2 and 62 Metal4 tracks and 9 TopMetal1 tracks, 133 in all. Stage 2's
output and stage 3's input both stand on the north edge beside the central
channel and are joined through the north margin, where the turned pin order
of stage 3 nests the wires without crossings. The clamp of stage 3's up_ready
(``u_clamp_stage3_up_ready``) is fixed in the always-on rows at the north end
of the central channel. The right column, with the row channel between its two
partitions, is the area of the domain PD_SW and holds no top cells.

The band holds the seven SRAMs, each in R0 with its pins on its south edge and
a pin channel of twelve rows below it. They stand side by side in tiers, so
that every pin channel opens onto the band's logic. An SRAM standing on
another closes the channel between them except at its ends, and every signal
of the upper SRAM must then run sideways through it. The output SRAMs are the
one exception, since their traffic is the tap and the ``sym_`` stream alone.

============= ====================== ==============================================
group         SRAMs                  place
============= ====================== ==============================================
input tier    u_input0, u_input1     south edge, from the west core edge, by the
                                     ``smp_`` pins
estimates     u_estimates            under stage 1, its east end in line with that
                                     of the input tier
response tier u_resp0, u_resp1       under stage 4, flush with the east core edge
output stack  u_output0, u_output1   east end, one plain channel (29.76 um) from
              (south to north)       the east core edge, by the ``sym_`` pins
============= ====================== ==============================================

The matched filter, the largest block of the top, reads both response SRAMs
and the input SRAMs. The floorplan leaves it the area between the response
tier and the hub, as high as the band. The placer is not held to it, and a
small change of the netlist can move the filter over the input tier, where
its cells in the tier's pin rows crowd the exit at the ``smp_`` pins. In the
present layout it stands in its area. The channel under u_output0 is 24 rows high, because it also holds the
output buffer between the SRAM pins and the ``sym_`` pins. The plain channel
east of the output stack joins the channel between its SRAMs to the one below
them.

The hub spans stage 1's ``up_`` pins and stage 4's ``dn_`` pins at the foot of
the central channel and holds no SRAM. The input tier and the estimates stand
west of it and the response tier east of it, each at least one plain channel
away. Where the input tier would reach into the hub, the partitions move east.
The die was widened on the west until the band held the tiers and the cells
of release 1.1's top at 62% at most, and keeps that width.

The channels and the north margin are kept out for the top's cells, which a
full band would otherwise spread there, far from their SRAMs and the hub.
Three spots stay open:

- the east end of the row channel between stages 1 and 2, the last 400 um
  before the central channel,
- the north margin over the hub, one plain channel wider on each side,
- the always-on rows of the clamp at the north end of the central channel.

The central channel beside the partitions is a soft keep-out. Global
placement keeps the band's logic out of it, while repair and legalization may
use it, so the repeaters of the taps and of the partitions' clock, reset, scan
and tie inputs stand in the channel by their nets. Its 30 um at either end,
by the hub and by the row channel, stay closed, because the taps and links
turn there. With the channel closed, the taps of stages 2 and 4, which leave at
the die's centre, took their first buffers in the first spot and ran back down
the channel from there, through the junction of the two channels.

Placement repair puts buffers on the links between partitions. A buffer that
finds no room next to its link is legalized into the band, and the link then
runs down the central channel and back. The tap bypass itself is held in a region over the hub's top twelve rows, with the
clamps of stage 4's tap. Its multiplexers carry no name after synthesis, so
the floorplan finds them as the gates between the two taps and the bypass
registers. Left free, the placer split them between the north margin and the
band, and both taps ran a millimetre north and back.

Every input of a partition gets an antenna diode beside its pin before the
top is routed. The partition's abstract gives its inputs' gate areas, and
sign-off's antenna check found Metal4 ratios up to 315 against 200 at four of
u_stage1's inputs, where the router's own check found none. The links that
cross a row channel from pin to pin (stage 1 to 2 and stage 3 to 4, pins
40 um apart or less) get none. Their 27 um of Metal4 add about 50 to the ratio
of a 0.11 um2 gate, whose partition side is 49. Stage 4's ``up_`` pins face the
switched row channel, which has no rows, so their diodes were legalized 50 um
or more away and drew 69 links into the junction of the channels.

Global placement draws some of the SRAMs' capture flops toward their loads,
up to 230 um along the SRAM's edge. In the band the repair buffer between left
u_resp0's A_DOUT[31] at 64.2 fF against its limit of 64 fF at sign-off, and in
the partition an SRAM output drove up to 55.7 fF, which made a 512x64 read
the partition's worst path once the repairs aimed higher. At both levels the
place stage therefore sets every capture flop under its pin, in the first row
below the SRAM's keep-out, before the chains are stitched and the cells are
legalized. The partition's worst SRAM output load is then 9.6 fF.

============================================ ======================
figure                                       value
============================================ ======================
top cell area with scan flops, release 1.1   890,417 um2
die                                          3,597.12 x 2,766.96 um
aspect                                       1.300
band height                                  627.48 um
west strip                                   33.60 um
hub                                          1,714.89 to 1,915.83 um
free band area                               1,449,276 um2
utilization at the floorplan, release 1.1    61.4%
============================================ ======================

The three streams stand on the south edge, each centred under its SRAMs on
Metal4 at 0.96 um, in the order given in :doc:`integration`. The clocks,
resets, ring, power control and scan pins stand on the west edge within the
band, on Metal3 at 0.84 um, from south to north: clk, rst_n, ring_clk,
ring_rst_n, ring_in_data[0] to [7], ring_in_valid, ring_out_data[0] to [7],
ring_out_valid, pwr_off_req, pwr_off_ack, scan_en, scan_mode, scan_in[0] to
[3] and scan_out[0] to [3].

Clocking
--------

clk and ring_clk enter the top on the west edge in the band. The clock pins
of every partition stand in the middle of its edge that faces the central
channel, so the tree runs along the band to the channel's foot and up the
channel, and reaches both rows at the same distance from the channel's middle.
Within each level the tree is built from sg13g2_buf_2 to sg13g2_buf_16 with at
most eight sinks in a cluster, because the kit's Liberty allows a fanout of 8.
A cluster spans up to 60 um at the top. In the partition it spans up to
100 um at a slew aim of 120 ps, which fills the leaves better: at 60 um and
the libraries' slew a leaf buffer drove 4.2 registers on average.

Registers that load on an enable stand behind a clock gate of their own
(``jd_clock_gate``, test enable on scan_en) wherever the enable is decided
inside the level. Registers whose enable comes straight from a port, such as
dn_ready into the output flops, keep a multiplexer, so that the port's budget
is not spent ahead of a gate. Each SRAM wrapper captures read data only on the
cycle after a read.

The tree builder is given no limit on skew, and it spends skew on the data
paths as it finds them at placement. In the partition the registers behind
the lanes' clock gates then see the clock 0.34 to 0.41 ns before the
controller's registers (1.21 to 2.10 ns of latency at slow). A limit of
0.12 ns balanced the tree within 0.10 ns, but only by building every branch
to the slowest (2.24 to 2.34 ns, 13 levels), and the partition's slack fell by
0.03 ns. With 0.2 ns it fell by 0.02 ns against the same layout without a
limit. The lanes' paths from the step code are closed by sizing instead
(0.64 ns at sign-off's slow corner).

Power grid
----------

The partition brings VDD and VSS out as TopMetal1 straps, which are its supply
pins. Metal5 straps cross the SRAMs' supply pins, which run upright on Metal4
(VDD!, VDDARRAY! and VSS!, joined to VDD, VDD and VSS when the grid is
built).

========== ========= ============ ========== ==================================
level      layer     width        pitch      use
========== ========= ============ ========== ==================================
jd_stage   Metal1    0.44 um      row        cell rails
jd_stage   Metal5    2.0 um       33.6 um    over each SRAM, a VDD and VSS pair
jd_stage   TopMetal1 2.2 um       65.6 um    VDD and VSS pair, supply pins
jd_top     Metal1    0.44 um      row        cell rails in the band and channels
jd_top     Metal5    2.0 um       67.2 um    over each SRAM, a VDD and VSS pair
jd_top     TopMetal1 2.2 um       65.6 um    VDD and VSS pair 6.56 um apart, band and
                                             channels, not over partitions
jd_top     TopMetal2 8.0 um       64.0 um    VDD and VSS, VDD_SW and VSS over the
                                             right column
jd_top     TopMetal2 4.0 um       one        VDD along the row channel between
                                             u_stage1 and u_stage2
jd_top     TopMetal1 4.6 um       one        VDD_SW trunk in the east margin
========== ========= ============ ========== ==================================

Every pitch is a whole number of the layer's tracks. In the partition and
over the SRAMs the two nets of a pair stand half a pitch apart. Over the
band's SRAMs Metal5 is the only free horizontal layer below TopMetal2, so its
straps stand twice as far apart there. The rows of the top's channels and of
its north margin reach the band's grid only through TopMetal1, so one of the
top's TopMetal1 pairs is set in the middle of the central channel and the
others follow at the pitch. The row channel between u_stage1 and u_stage2
holds the buffers of the link between them, but no VDD strap of the pitch
crosses it, so one more VDD strap runs along its middle to the central
channel's pair. The rows of the row channels end one keep-out short of the
switched domain's area; rows that ran on into it got no rails from either
grid. The top's TopMetal2 straps cross the partitions' TopMetal1 supply pins,
and a via is made wherever the nets agree. No strap below TopMetal1 runs in
the central channel.

The top takes its power domains from ``upf/jd_top.upf`` (read_upf), with their
elements and each domain's supply nets. OpenROAD keeps those nets but offers
no query for them, so the grid script reads them back from OpenROAD's own UPF
output. The floorplan sets the area of PD_SW to the right column, and that
area becomes the region of the switched grid.

The grid is fed at sixteen TopMetal2 taps, each on the strap of its net
nearest to the point given here. Every partition has two taps of its own rail
at a quarter and three quarters of its width and one VSS tap at its middle,
40 um above the others. The band has two VDD and two VSS taps at a quarter and
three quarters of the die's width. TopMetal2 runs across and the partitions'
own TopMetal1 straps end at their edges, so VDD_SW over u_stage3 and VDD_SW
over u_stage4 would meet nowhere on the die. A TopMetal1 trunk in the east
margin, which every switched TopMetal2 strap reaches, joins them, and the grid
step ends with a connectivity check of VDD, VDD_SW and VSS from their taps.
``make power-taps`` checks the taps' count, layer and places, and prints them
as the sources of the sign-off configuration.

======== ===== ================================================
net      taps  places
======== ===== ================================================
VDD      6     band (2), u_stage1 (2), u_stage2 (2)
VSS      6     band (2), one over each partition (4)
VDD_SW   4     u_stage3 (2), u_stage4 (2)
======== ===== ================================================

The limit of 2% per rail at 1.25 times full load is 1.6% at the workload's
power. It is shared as 0.6% inside the partition and 1.0% at the top, because
the drops of the two levels add. The sign-off command measures the static
drop from the workload's power, with each partition at the power of its own
run (45.00 mW in release 1.2).

======== ======== ======= ====== ============
level    net      drop    limit  run
======== ======== ======= ====== ============
jd_stage VDD      0.061%  0.6%   sof-stage-14
jd_stage VSS      0.057%  0.6%   sof-stage-14
jd_top   VDD      0.32%   1.0%   sof-top-21
jd_top   VDD_SW   0.23%   1.0%   sof-top-21
jd_top   VSS      0.53%   1.0%   sof-top-21
======== ======== ======= ====== ============

With TopMetal2 straps of 5 um, VSS reached 1.0988% at u_stage2, whose only
VSS tap takes the partition's whole ground current along one strap. The
straps are 8 um wide at the same pitch since layout-12.

Flow
----

One script serves each stage, and each stage reads the checkpoint of the one
before it and writes its own ``.odb`` and ``.def``.

==================== ======================================= =============================
checkpoint           scripts                                 work
==================== ======================================= =============================
1_floorplan          flow/jd_stage_floorplan.tcl,            die, rows, tracks, macros,
                     flow/jd_top_floorplan.tcl               keep-outs, pins, domains
2_pdn                flow/jd_stage_pdn.tcl,                  scan flops, supplies, grid,
                     flow/jd_top_pdn.tcl                     taps
3_place              flow/place.tcl                          placement, scan stitching,
                                                             electrical repair
4_cts                flow/cts.tcl                            clock tree, electrical,
                                                             setup and hold repair
5_route              flow/route.tcl                          global route, repair, antenna
                                                             repair, fill, detailed route
5_eco                flow/eco.tcl                            repair on extracted wires,
                                                             routing of the changes, fill
6_final              flow/final.tcl, flow/gds.py             extraction, reports, DEF,
                                                             netlist, SPEF, GDS
views                flow/abstract.tcl,                      LEF abstract, Liberty of one
                     flow/timing_model.tcl                   corner per session
==================== ======================================= =============================

Every step reads the slow and the fast libraries and times both corners, so
setup is repaired where it binds at the slow corner and hold at the fast one.
Global placement is timing-driven and routability-driven, but it may not
buffer or resize, since the scan chains are stitched on its result. Once they
are, every port that switches gets a buffer. The constraints are read again
once the clock tree stands, so that the port budgets count from the registers'
mean clock arrival. Hold is repaired with a margin of 0.1 ns, which the SRAMs'
address and data pins need. The repair on extracted wires reads nominal
capacitance, so it aims hold 0.02 ns higher, adds 12% to the capacitance of
wires near the setup aim, as sign-off's slow corner does, and mends only ends
that fail: padding every end under the margin took 1,146 cells in release
1.1 for 55 ends that failed.

The router's repair gives every constant pin of a macro a tie cell of its
own. The SRAMs' self-test data, mask and address inputs, which their port's
enable shuts off, and the write mask, which is all ones, share one tie per 8
pins within 50 um of one edge; the self-test enable and clock keep their own.

The specification asks for 0.40 ns of setup slack beyond the uncertainty at
every corner. Every setup repair (behind the clock tree, on the global routes
and on extracted wires) aims at 0.6 ns in the partition and 0.5 ns at the
top, and the repairs keep 15% of every slew and capacitance limit in hand. At
the top 0.6 ns buffered u_resp0's read nets in the band and left 21 tracks of
global-route overflow there, against 10 at 0.5 ns. With the earlier aim of 0 ns before routing and
0.2 ns after it, paths that met the aim were left alone, and the partition
signed off at 0.159 ns with an inv_1 driving 108 fF on its worst path. The
repair on extracted wires reads the router's own extraction at nominal
capacitance, which lies between sign-off's slow and fast wires, so the aim
keeps 0.1 to 0.2 ns beyond the specification's figure. The ECO stage takes the
routed database, extracts it, repairs setup, hold, slew and capacitance,
routes only what changed, and repeats while a round gains. Markers that the
router leaves are met by routing their nets again ahead of the rest. Global
routing
keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve.
The top's channels, which hold only repeaters, ties and diodes, keep 30% of
Metal2, because the central channel needs those tracks for the taps.
Electrical repair runs at placement and behind the clock tree, but not on the
global routes, where it buffered the top's nets over the partitions by the
tens of thousands. Fill cells contain no decap cells, which break the kit's
Metal1 rule. The detailed router is called twice, and the second call goes on
from the first one's wires. In two runs of the top it took the count of
violations from 52 to 4 and from 10 to 14, and on a clean route it returns at
once. The routed
database, its DEF and its netlist are written before extraction.

The wires that the ECO stage reports, the final SPEF, the partition's timing
views and the hand-off SPEF come from the open extractor reading the routed
DEF with the kit's pattern rules, as sign-off does, and on the partition its
SPEF matched sign-off's. Each corner reads it with sign-off's capacitance
factor, 1.12 at slow, 1 at typical and 0.88 at fast. The router's own
extraction read 4.1% more capacitance, because it also counts the router's
patches, via landing pads and the cells' pin metal, and views written from it
missed the bound of the timing-view check by 20 to 41 ps.

Wires are estimated at 3.17 ohm and 0.159 fF a micron for signals and 3.30 ohm
and 0.132 fF for clocks. These values come from the extraction of the routed
partition with the kit's pattern rules, which sign-off uses too. The
technology LEF's layer values gave 0.6 times the extracted capacitance.

The GDS is the routed DEF, read by KLayout with the kit's layer map, with the
cells', SRAMs' and partition's own layouts merged in. The abstract of the
partition keeps each of its shapes as drawn within 10 um of its edges
(``-bloat_factor 0 -edge_detail 10``), because a merged obstruction over
TopMetal1 covers its supply pins, and merged obstructions next to a pin leave
no room for the top's wire into it. Further in, the busy layers are closed,
as the top's own obstructions close them. Drawn in full, the abstract held
2.3 million shapes, and sign-off's check of the top's routing took half an
hour for each strip of the die. Each
timing view is written in a session with its corner alone, from the final
extraction scaled for that corner and from constraints without the ports'
driving cell, which would otherwise be counted into every arc.

The top closes the gaps between those shapes with routing obstructions over
each partition on Metal2 to TopMetal1, set in the place stage once the grid
stands. A layer stays open only at the pins on it or on a layer next to it,
2.21 um deep (the pins' 2 um and one spacing) and 1 um wider than the pin on
each side, so that a wire can step over its neighbour into a pin. Strips open
along whole edges let the router run 1.85 mm of wire along the partitions'
edges, beside their pins. The top's wires
therefore keep to the channels, and none runs beside a partition net, whose
coupling neither level's extraction would see. The partitions' TopMetal1
supply pins lie under the obstruction, and the grid's vias onto them are
special wiring, which the obstruction does not bind.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed level to its targets and fails
on any miss. It reads the checkpoint with the layout tool and checks the top
routing layer, the utilization (at most four points over the target, the area
that placement repair adds, and for the partition at most five under), that
every block stands inside a keep-out and no cell inside one (the soft keep-out
of the central channel counts as free rows), the edge of every
pin group and its order, the orientation and place of every SRAM and
partition, the die's aspect, the plain channels (at most 30 um), the hub, and
that each of the four scan chains runs from its input through flops and
partitions to its output without ending on a synchronizer's first stage.
``make check-floorplan-bad`` spoils a placed partition with
``tests/cases/spoil_floorplan.tcl`` (an SRAM turned to MX, the tap's valid
moved to the west edge, routing allowed onto TopMetal2) and passes only if the
check refuses it for each of the three.
