The power request after a core reset, release 1.5
==================================================

The power sequencer leaves a core reset through a settle count and then reads
the registered pwr_off_req once, to choose between the power-down and the
power-up. No run fixed the edge at which it reads the request, and the
interface did not give it. With the settle count run backwards (``count - 1``
in the sequencer's SETTLE state), the sequencer reads the request ten cycles
later, and every run of the top's bench passed. That change is seen at the
top's ports: a request raised in those ten cycles after a core reset takes a
different path, and pwr_off_ack rises at another time.

The interface now gives the edge. The sequencer takes pwr_off_req as
registered at the sixth rising edge of clk after rst_n rises, a request
registered later waits until the power-up that the reset started has ended,
and a detach request while stages 3 and 4 are out of the ring is reported
without a gap. All three were already true of the RTL, which is unchanged.

Test
----

``core_reset`` gains two rounds. The ring master sends frames back to back,
so the ring has no gap. From pwr_off_ack high, the controller powers up, and
the power-up stalls at the join with pwr_off_ack high. A core reset of 20
cycles follows, and pwr_off_req rises at a falling clk edge:

- between the fifth and sixth rising edges after rst_n rises. The request is
  read, and pwr_off_ack must rise within the power-down's figures from the
  registering edge (9 clk and 5 ring_clk cycles, one of each added for an
  edge close by) with the ring still saturated.
- between the sixth and seventh. The request is not read, and pwr_off_ack
  must stay low for 100 ring_clk cycles, since the power-up that the reset
  started waits for a gap. The saturation then ends, the power-up joins the
  stages, and the request is served.

A first version drove the request in the NBA region of a rising edge. Poppy
passed it, but Verilator let the sequencer register the request at that
same edge, so the second round failed on the unchanged RTL. The request is
now driven at the falling edge, which no event order moves across the
registering edge.

The bench was run in Poppy and Verilator on the RTL and on three copies of it
with the sequencer's settle count changed (``make bench`` and ``make
bench-verilator``, run ``+test=core_reset +seed=5``):

============================================ ========= ==========================================
RTL                                          result    first error
============================================ ========= ==========================================
unchanged                                    pass      -
settle count run backwards (``count - 1``)   FAIL      pwr_off_ack rose before the power-up that
                                                       the core reset started had ended
settle ends one cycle early (``count == 2``) FAIL      pwr_off_ack did not rise within 322 ns of
                                                       the sixth clk edge after rst_n rose
settle ends one cycle late (``count == 4``)  FAIL      pwr_off_ack rose before the power-up that
                                                       the core reset started had ended
============================================ ========= ==========================================

Each line holds for both simulators. On the unchanged RTL all twelve runs
pass in both, and ``core_reset`` takes 100,568 cycles in Verilator (10.0 s)
and 100,368 in Poppy (24.6 s).

Runs
----

ci-19 is ``bash .ci/run`` from a fresh clone of commit 8cc31bb with an empty
HOME. It closed with "29 passed, 0 failed, 0 failed as listed in
signoff/pending" after 20:55, sharing the machine with clean-13. Its mutant
run at the top caught the same mutants as release 1.4's.

clean-13 is ``make -k -j2 signoff`` from a fresh clone of commit 8cc31bb
into an empty build folder. It ended with exit status 0 after 2:34:27, about
twice clean-12's time, most of it in the top's rtl and drc checks while CI
ran beside it::

    SIGNOFF OPEN jd_stage (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jd_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.762 TNS 0.000, hold WNS 0.308 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.961 TNS 0.000, hold WNS 0.087 TNS 0.000, unconstrained 0: PASS
    timing model check fast: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

The layouts match clean-12's figures: ``runs/signoff.csv`` came out
unchanged, the top's final layout report has the same checksum as CI's, and
the global
route left 12 tracks over on 10 edges in the partition and 3 on 3 in the
top. The top's mutant check caught 26 of 30 (control 18 of 20) with the same
survivors as release 1.4, since the sign-off command's sample holds no
mutant of the settle count. Its coverage rose to 99.3% of lines and 99.1% of
branches (99.1% and 98.9% in clean-12).

The top's bench took 76 s in all in clean-13, against the 40 s that the
sign-off command asks for. Run alone on an idle machine
(``signoff run signoff/jd_top.toml --only lock,design,bench -j 8``), its
twelve runs took 87 and 91 s on this release and 94 s on release 1.4's
bench, so the new rounds add no time that these runs can separate from the
machine's spread. The check passes in every case.
