Mutants of jd_stage: 26 of 30 after the test-mode ring reset
=============================================================

The partition's own mutants check (``signoff/jd_stage.toml``, a draw over
jd_stage's modules) caught 25 of 30 against a bar of 26, with the control part
met. The partition is tested in place by the top's bench, so every mutant acts
in all four stage instances. The five survivors were traced as in
mutants_2.rst. A copy of the bench was built against each mutated RTL, every
jd_top output was logged in every clk cycle and the ring outputs at every
ring_clk edge of all ten runs, and the logs were compared with those of the
unchanged RTL. Probes in the unchanged RTL counted how often each mutated line
could act.

========= =========================================== ==========================================
survivor  mutant                                      ports that differ in any run
========= =========================================== ==========================================
4         jd_stage_status, the snapshot reloads while ring_out_data, one read beat in the
          the request stands                          saturation run
17        jd_sync, u_status.u_request_sync's first    none
          stage keeps no reset
22        jd_stage_decision, held_active forced high  none
          outside step 1
27        jd_stage_ring, ring_out_valid keeps no      none
          reset
30        jd_stage_statistic, window_done at the      none
          write of code 11 instead of code 15
========= =========================================== ==========================================

Why the four that stay cannot be caught by a bench of jd_top:

- 4 reloads the status snapshot in every core cycle from the acknowledge
  until the request drops, so the ring takes counters some 100 ns newer. In
  the saturation run a read of stage 3's register 0x02 returned b7 where the
  RTL returned b5, while the counter moved. Both values are correct, because
  the interface chapter bounds the age of a status copy from above only (at
  most 2 us), and the bench cannot see when a stage's counters move.
- 17 lets the first flop of the request synchronizer follow the ring's request
  through a core reset. After the release the acknowledge rises one core
  cycle earlier, with counters that the reset has just cleared, so the copy
  is the same. The probe found 6 of 16 releases with the request high (in
  core_reset and resets).
- 22 leaves an inactive code's tQ unforced. The statistic of an inactive code
  is zero at every stage, since its response and energy are zero, so its
  product is zero too. The probe counted 13,272 Q steps of inactive codes
  and none with a nonzero statistic. Only a bench that drives a stage's up
  port directly can reach this mutant.
- 30 lets the link output start a window when code 11 is written. Codes 12 to
  15 were written at most 4 cycles after code 11 in all 1,606 windows of
  stage 1, and the statistic queue has priority over the output at the bank.
  The output asked for code 12 no sooner than 20 cycles after code 11's
  write, so it reads the same data.

27 changes no port in functional use. Every path from a stage's
ring_out_valid to ring_out passes the next node or the bypass register, which
the same ring reset holds for at least two ring_clk edges through
jd_reset_sync. The mutated flop follows ring_in_valid from a node, or from
the bypass's joined state, that is already in reset, so it is low at release. In test mode ring_rst_n passes
around the synchronizers, and a pulse between two ring_clk edges is the whole
reset. The mutated flop then keeps a beat across the pulse and hands it to
the next node.

The resets run now ends in test mode. The bench raises scan_mode, sends
frames back to back and gives ring_rst_n four pulses of 12.5 ns, each between
two ring_clk edges while stage 1 holds a beat. It waits until stages 3 and 4
rejoin, lowers scan_mode and reads the status registers. The existing ring
monitors judge the ring after each pulse: no valid beat in the first two
edges, no cut or stray frame, and every answer as for a ring reset. The RTL
passes::

    [608300 ns] ring reset pulse of 12.5 ns in test mode, frame 1900 cut after beat 1
    test mode: 4 ring reset pulses, 69 frames checked around them

and mutant 27 fails at the second ring_clk edge after the first pulse::

    [608373 ns] ERROR ring_out_valid rose before the ring reset was released

=========================== ============ ==========
run                         jd_stage     jd_top
=========================== ============ ==========
before (85a2c14)            25 of 30     26 of 30
after (test-mode pulses)    26 of 30     26 of 30
=========================== ============ ==========

The control part of the partition's draw is at 19 of 20, with survivor 106
unchanged, and the top's at 18 of 20. The top keeps the four survivors of
mutants_2.rst. The ten runs took 18.7 s of simulation together.

The interface chapter states the reset rules for resets released through the
synchronizers and says nothing of the ring in test mode. The new section
reads those rules as holding when scan_mode is high and the resets pass
around the synchronizers, as the constraints chapter describes.
