Integration notes
=================

These notes are for the chip team that places jd_top beside the antenna front
end, the channel estimator, the decoder, the power controller and the settings
ring.

Views
-----

``make`` builds the hand-off views of both levels: GDS, LEF abstract, Liberty
for the slow, typical and fast corners, the netlist, SPEF and SDC of each mode,
and installs ``upf/jd_top.upf``. The partition's views are used inside the
top only and are delivered for reference.

Pins
----

All three streams stand on the south edge. From west to east the groups are
``smp_``, ``est_`` and ``sym_``, each in the order of the neighbouring block's facing
edge, so that the wires run straight:

========= ============================================================
group     order from west to east
========= ============================================================
``smp_``      smp_valid, smp_ready, smp_last, smp_data[0] to smp_data[47]
``est_``      est_valid, est_ready, est_last, est_data[0] to est_data[31]
``sym_``      sym_valid, sym_ready, sym_last, sym_data[0] to sym_data[63]
========= ============================================================

The clocks, resets, ring, power control and scan pins stand on the west edge.
The routing of jd_top reaches TopMetal2. The supplies VDD and VSS enter at six
TopMetal2 taps each and VDD_SW at four taps over the right column, whose
places are given in :doc:`implementation`.

Clocks and resets
-----------------

clk runs at 125 MHz and ring_clk at 20 MHz, with no phase relation. In shift
mode both run at 25 MHz from the tester. rst_n and ring_rst_n may be asserted
at any time, alone or together, and are synchronized inside the block.

After a core reset the sample source and the estimate source must both resume
at the first word of the same field, and the first field after the reset must
be a new field on both streams. The streams carry no field number, so the
block pairs them by order, and a source that resumed one field ahead would
pair every later field with the wrong estimates. A front end that holds part
of a field when the reset comes must drop the rest of that field.

Settings ring
-------------

The block holds five ring nodes at addresses 16 (the top) and 17 to 20 (the
stages). No other node on the chip's ring may use these addresses. A frame to
address 19 or 20 while stages 3 and 4 are powered down comes back with its
acknowledge clear. Software writes the code chips and the stage weights before
the estimates of the first field that must use them. A field takes the
settings that hold when its estimate header is accepted.

Power controller
----------------

The controller owns VDD_SW. It may cut the rail only while pwr_off_req and
pwr_off_ack are both high, and must keep it off while pwr_off_req is high,
even if pwr_off_ack falls during a core reset. To power up, it switches the
rail on, waits until the rail is stable and then lowers pwr_off_req. The block
lowers pwr_off_ack once stages 3 and 4 are back in the chain and the ring.
Power-down takes the drain of the chain, about one field time, and a few
microseconds for the ring to find a gap.

Power intent
------------

``upf/jd_top.upf`` describes PD_AON (the top, u_stage1 and u_stage2 on VDD)
and PD_SW (u_stage3 and u_stage4 on VDD_SW), the shared VSS, and the clamps
on every output of PD_SW. The clamps are ordinary AND and OR cells of the
always-on top, instantiated in the RTL. The power switch is outside the block.
