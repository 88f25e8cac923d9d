Mutants: 26 of 30 after the ring data check
============================================

The mutants check of jd_top (default draw) caught 25 of 30 against a bar of
26, with the control part of the draw met. The five survivors were traced port
by port. A copy of the bench was built against each mutated RTL, every jd_top
output was logged in every cycle of all ten runs, and the logs were compared
with those of the unchanged RTL.

========= =========================================== ==========================================
survivor  mutant                                      ports that differ in any run
========= =========================================== ==========================================
4         jd_stage_update, update[7] stuck at 1 in    none
          the request parity
10        jd_stage_output, head[67] stuck at 1 in     none
          stage 4's tap data
14        jd_stage_control, pair[3] stuck at 0 in     none
          ``pair != 4'd15`` (chip read enable)
17        jd_stage_ring, ring_in_data[2] inverted     ring_out_data, only while ring_out_valid
          outside valid beats                         is low (3,085 to 8,258 samples a run)
21        jd_top_snapshot, load inverted              none
========= =========================================== ==========================================

Why the four that change no port cannot be caught by a bench of jd_top:

- 4 changes the parity of the write of chip 2q+1 from step 8's to step 7's.
  Both steps belong to one pass, and the pass parity changes only when a pass
  starts, so the two parities are always equal.
- 10 changes stage 4's tap_data outside valid beats. The top writes the tap
  into its output buffer only on valid beats, so nothing reaches a port.
- 14 adds a read of row 16p+15 at pair 15, whose data is discarded. It takes a
  bank slot that lower-priority users wait out, and no output changed in time.
- 21 lets the core copy follow the held settings all the time instead of at
  the acknowledge. The held copy changes only on the core's request, and the
  builder reads the copy only while no new header can be accepted.

For 17 the interface chapter said that the ring data carries no meaning
outside valid beats. The RTL passes ring_in_data to ring_out_data one ring
cycle later at every node, and that is now specified, with a bench check that
a value standing at ring_in_data for seven cycles stands at ring_out_data
while ring_out_valid is low. The check passed all ten runs on the RTL
(705 to 6,093 idle beats checked a run) and failed all ten with mutant 17, for
example::

    [12558 ns] ERROR ring_out_data is c7 outside valid beats, ring_in_data has stood at c3

=========================== ============ ==========
run                         all          control
=========================== ============ ==========
before (c53dbe0)            25 of 30     met
after (the ring check)      26 of 30     met
=========================== ============ ==========

The four survivors stay in the draw. The sign-off command's equivalence proof
did not settle them within its time, and they are weaknesses of the draw, not
of the bench: no test of jd_top's ports can tell them apart.
