Releases
========

Release 1.5
-----------

Release 1.5 is commit 8cc31bb, with the design files of release 1.4 and the
top bench's new rounds in ``core_reset`` (``runs/power_request.rst``). The
release runs are ``signoff run signoff/NAME.toml --release -j 6`` in
clean-13's clone at that commit, built by ``make`` (exit 0 after 49 s, views
and hand-off set only). rel-stage-8 ran first and rel-top-7 after it::

    rel-stage-8   FAIL  goals        3 of 4 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_stage (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    rel-top-7     FAIL  levels       0 of 1 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Both fail on the rows of ``tb/pending`` alone, and their record checks find
every figure within 2% of the committed ones. rel-top-7 took 1:48, most of
it in the rtl check. Both left the kit's extra DRC rules out, which clean-13
ran. No release run was made on release 1.4.

Release 1.3
-----------

Release 1.3 is commit b4c4c3f. Its design files are those of commit c5110ea:
the power sequencer's attach and detach requests, the ring bypass that acts
on each alone, the crossing entry of the top's sign-off configuration and
the ring crossing's unit bench, which CI and the own checks run. Commit
6ce694b corrects and completes the documents, and b4c4c3f adds the figures
that clean-9 recorded in ``runs/signoff.csv`` and the layout picture.
``runs/ring_crossing.rst`` gives the case, the fix, the test, the review and
the layout runs.

clean-9 is ``make -k -j2 signoff`` from a fresh clone of commit 6ce694b into
an empty build folder under ``/var/cache``, started at 04:07. It rebuilt both
levels from synthesis to GDS and the views, ran the sign-off command on the
partition (sof-stage-15) and then on the top (sof-top-22), both with
``--record``, and ran every own check (own-15). It ended after 1:15:36 with
exit status 0::

    SIGNOFF OPEN jd_stage (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jd_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.751 TNS 0.000, hold WNS 0.306 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.884 TNS 0.000, hold WNS 0.091 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check typ: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check fast: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

The open items are the rows of ``tb/pending``, as in release 1.2. The
partition's final DEF is the same byte for byte as that of release 1.2
rebuilt (base-2), and its figures are those of clean-8. The top's goals::

    bench_field_interval_cycles : 5888 (at most 8680)
    die_area_um2 : 9.9531e+06 (at most 9.96e+06)
    setup_slack_ns : 0.89758 (at least 0.4)
    power_mw : 217.68 (at most 260)

Both levels ran the kit's main and extra DRC rules (862 rules) with no
marker. The top's LVS passed 13 of 13 items, its crossings 15 of 15, and its
static IR drop was VSS 0.52%, VDD 0.32% and VDD_SW 0.23% against 1.0%.
Mutants: 27 of 30 in the partition and 26 of 30 at the top (control 17 of
20, with the new survivor that the crossing bench catches). The own checks
include ``make crossing``, which passed.

The release runs are ``signoff run signoff/NAME.toml --release -j 6`` in
clean-9's clone, moved to commit b4c4c3f and built by ``make`` (exit 0),
which wrote only the views and the hand-off set that ``make signoff`` does
not need and ran no synthesis or layout step. rel-stage-7 ran first and
rel-top-6 after it::

    rel-stage-7   FAIL  goals        3 of 4 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_stage (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    rel-top-6     FAIL  levels       0 of 1 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Both fail on the rows of ``tb/pending`` alone, as ``--release`` allows
nothing open, and their record checks find every figure within 2% of
clean-9's. The partition's setup and hold slack are +0.511 and +0.114 ns,
the top's +0.898 and +0.091 ns, and the power 45.00 and 217.68 mW. As on
every release of over 10,000 cells, both left the kit's extra DRC rules out,
which clean-9 ran. rel-top-6 took 53 minutes, most of it in the rtl check.

CI from a fresh clone of commit b4c4c3f with an empty HOME (ci-17) closed
with "29 passed, 0 failed, 0 failed as listed in signoff/pending" after
14:54, the crossing bench among the 29.

Release 1.2
-----------

Release 1.2 is commit 3d5fb8f. Its design files are those of commit 5d3a0f4:
the RTL's new clock gates, the code and decision rings split by code, the
SRAM capture after reads, the frozen outlines, scan chains by clock gate,
the partition's leaf clusters, shared SRAM ties, the top's placement density
and the routed repair's corner allowance. Commit 3d5fb8f adds the figures that
clean-8 recorded in ``runs/signoff.csv``, and changes nothing else that make
or a run reads. ``runs/power_area.rst`` gives the causes, fixes and attempts.

clean-8 is ``make -k -j2 signoff`` from a fresh clone of commit 5d3a0f4 into
an empty build folder under ``/var/cache``, started at 16:57. It rebuilt both
levels from synthesis to GDS and the views, ran the sign-off command on the
partition (sof-stage-14) and then on the top (sof-top-21), both with
``--record``, and ran every own check (own-14). It ended after 1:37:18
with exit status 0::

    SIGNOFF OPEN jd_stage (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jd_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.751 TNS 0.000, hold WNS 0.287 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 3.061 TNS 0.000, hold WNS 0.090 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check typ: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check fast: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

The open items are the rows of ``tb/pending``::

    OPEN  goals        3 of 4 items passed, 0 s
            fail cell_area_um2: 8.2629e+05 (at most 8.23e+05) [open: 826,294 um2 against 823,000 after three attempts (runs/power_area.rst); the 7,900 scan flops alone take 501,700 um2]
    OPEN  levels       0 of 1 items passed, 0 s

Every other goal passed: the partition's power 45.00 mW (at most 55.0), the
top's 217.19 mW with the partitions (at most 260.0), setup slack +0.511 and
+0.860 ns (at least 0.40), the field interval 5,888 cycles and the outline.
Both levels ran the kit's main and extra DRC rules with no marker; the
top's LVS passed 13 of 13 items and its static IR drop was VSS 0.53%, VDD
0.32% and VDD_SW 0.23% against 1.0%. Mutants: 27 of 30 in the partition and
26 of 30 at the top. The rtl check passed at both levels; in the partition
857 of its 24,928 compare points rest on 20,000 random cycles (635 in
release 1.1). ``runs/signoff.csv`` holds the figures that clean-8
recorded, and commit 3d5fb8f commits them.

clean-7, the same run on commit 70b9051 before it, stopped after the
partition's gate-level simulation failed 12 of 20 runs from the third random
start state, a fault of the builder's tap line gate that the same draw of
the RTL bench showed too; commit 5d3a0f4 takes that gate out.

The release runs are ``signoff run signoff/NAME.toml --release`` on a fresh
clone of the project, checked out at 5d3a0f4 and built by ``make`` from an
empty build folder (rel-make-1, 374 s, exit 0), then moved to commit 3d5fb8f,
which changes only ``runs/signoff.csv`` and documents, so that ``make``
ran no synthesis or layout step again, only the copy of the hand-off set. Both its final DEF files equal clean-8's byte for byte.
rel-stage-6 ran first and rel-top-5 after it::

    rel-stage-6   FAIL  goals        3 of 4 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_stage (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    rel-top-5     FAIL  levels       0 of 1 items passed, 0 s
                  PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF FAIL jd_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Both fail on the rows of ``tb/pending`` alone, as ``--release`` allows
nothing open, and their record checks find every figure within 2% of
clean-8's. The partition's setup and hold slack are +0.511 and
+0.114 ns, the top's +0.860 and +0.090 ns, and the power
45.00 and 217.19 mW. As on every release of over 10,000 cells,
both left the kit's extra DRC rules out, which clean-8 ran.

CI from a fresh clone of commit 5d3a0f4 (ci-16) closed with "28 passed, 0 failed, 0 failed as listed in signoff/pending".

Release 1.1
-----------

Release 1.1 is commit 261875d. Its design files are those of commit 69db162
(layout-15): the partition's setup repairs aimed at 0.6 ns and the top's at
0.5 ns, the routed wires extracted as sign-off extracts them, the
partition's abstract drawn along its edges and closed inside, and timing
views that bound flat timing. The commits from 69db162 to 261875d change
only documents, which make does not read: ``README.md``, ``doc/``,
``runs/`` and the tool notes (``tools/README.rst``).

clean-6 is ``make -k -j2 signoff`` from a fresh clone of commit 261875d into
an empty build folder under ``/var/cache``, started at 07:30 with nothing
else running. It rebuilt both levels from synthesis to GDS and the views,
ran the sign-off command on the partition (sof-stage-11) and then on the top
(sof-top-19), both with ``--record``, and ran every own check (own-13). It
ended after 1:07:09 with exit status 0::

    SIGNOFF PASS jd_stage: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat jd_top func4 slow: setup WNS 0.545 TNS 0.000, hold WNS 0.161 TNS 0.000, unconstrained 0: PASS
    flat jd_top func4 fast: setup WNS 2.910 TNS 0.000, hold WNS 0.088 TNS 0.000, unconstrained 0: PASS
    timing model check slow: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check typ: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS
    timing model check fast: 4852 arcs compared, 0 beyond the bound, 0 view-only, 8 flat-only, 287 pins not timed: PASS

Every goal passed at both levels. The top's goals::

    bench_field_interval_cycles : 5888 (at most 8680)
    die_area_um2 : 9.9531e+06 (at most 9.96e+06)
    setup_slack_ns : 0.86933 (at least 0.4)

The top's DRC ran the kit's main and extra rules (862 rules, no marker),
with each partition taken as a black box that its own run had passed. Its
LVS passed 13 of 13 items, and its power (289.0 mW in all, each partition
counted with the 61.45 mW of its own run) and static IR drop (VDD 0.41%,
VDD_SW 0.32%, VSS 0.71%, against 1.0%) lie within 2% of release 1.0's
(289.2 mW; 0.39%, 0.32%, 0.71%). clean-6's layouts equal those of
sof-stage-10 and sof-top-17 in the project's checkout: both final DEF files
are the same byte for byte, and the views too. Its figures of the
partition equal sof-stage-10's, and its figures of the top equal
sof-top-17's except power, which sof-top-17 took without the partitions.
``runs/signoff.csv`` holds the figures that clean-6 recorded.

The release runs are ``signoff run signoff/NAME.toml --release`` in the same
clone, each into a folder of its own. rel-stage-4 ran beside the end of
sof-top-19 at 4 threads, and rel-top-3 after both, at 8::

    rel-stage-4   PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS jd_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rel-top-3     PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS jd_top: 31 passed; not applicable: frozen, rebuilt, faults

As on every release of over 10,000 cells, both left the kit's extra DRC
rules out, which clean-6 ran.

The record check of rel-stage-4 and rel-top-3 compared with
``runs/signoff.csv`` as clean-6 had just written it in the clone. Commit
261875d itself holds release 1.0's figures of the top in that file, since no
passing top run had recorded new ones when it was made, so a release run on
a fresh checkout of 261875d that does not first run ``make signoff`` fails
the top's record check. Commit f577b77 commits clean-6's figures and changes
nothing else that a run reads. The release runs on f577b77, in the same
clone on clean-6's build, passed as well::

    rel-stage-5   PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS jd_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rel-top-4     PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS jd_top: 31 passed; not applicable: frozen, rebuilt, faults

CI from a fresh clone of commit 261875d (ci-15) closed with "28 passed, 0 failed, 0 failed as listed in signoff/pending".

What came before clean-6 on the same files. sof-stage-10 and rel-stage-3
passed in the project's checkout. The top's run there, sof-top-17, passed
27 checks and failed three by faults of the run: it was started while the
partition's run was still writing ``build/signoff/jd_stage``, so it found
no passing run of the partition (levels, and lvs inside the partition) and
its power left the partitions out (43.2 mW), and one deck of the kit's extra
rules, run flat for want of that report, was killed with the machine's 47 GB
shared by four runs::

    drc    run error klayout exited with -9: no output; see .../signoff/jd_top/drc/extra4.log
    lvs    inside/jd_stage error nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    levels jd_stage fail no run of its own has judged this GDS; see 'signoff help levels'

sof-top-18 reran those checks with power and IR drop alone and passed LVS,
power and IR drop before it was stopped in DRC. clean-5, from a fresh clone
of commit a81ee83, signed the partition off (sof-stage-9) and passed 28 of
the top's checks before it was stopped in the routing check, which took
half an hour a strip of the die on that commit's abstract, drawn in full
with 2.3 million shapes. On the abstract of commit 1eca034, drawn only along
the partition's edges, the same check passed in 912 s (sof-top-19).

Evidence for the requirements' own checks, release 1.1
------------------------------------------------------

Top-level LVS. In the power-aware netlist of the routed top that sof-top-19
compared with the top's GDS (``build/signoff/jd_top/layout/final.pg.v``) the
partitions' supply pins are::

    u_stage1 .VDD(VDD) .VSS(VSS)
    u_stage2 .VDD(VDD) .VSS(VSS)
    u_stage3 .VDD(VDD_SW) .VSS(VSS)
    u_stage4 .VDD(VDD_SW) .VSS(VSS)

The comparison passed (13 of 13 items) in sof-top-19 and again in rel-top-3.

The rail check on the GDS (``make check-rails``, own-13) finds each
partition's supply pins on the rail that the database gives them, and every
rail in one piece from its taps::

    u_stage1 VDD layout=VDD database=VDD wanted=VDD VSS layout=VSS database=VSS wanted=VSS ok
    u_stage2 VDD layout=VDD database=VDD wanted=VDD VSS layout=VSS database=VSS wanted=VSS ok
    u_stage3 VDD layout=VDD_SW database=VDD_SW wanted=VDD_SW VSS layout=VSS database=VSS wanted=VSS ok
    u_stage4 VDD layout=VDD_SW database=VDD_SW wanted=VDD_SW VSS layout=VSS database=VSS wanted=VSS ok
    rail VDD taps=6 reached=6 pieces=1 names=VDD ok
    rail VDD_SW taps=4 reached=4 pieces=1 names=VDD_SW ok
    rail VSS taps=6 reached=6 pieces=1 names=VSS ok
    RAILS PASS

The domain-off simulation (``make domain-off``, own-13) runs the bench's
two-stage test on the final netlists of both levels with the outputs of
u_stage3 and u_stage4 forced unknown from 180 ns::

    [180 ns] outputs of u_stage3 and u_stage4 forced to X
    SUMMARY test two_stage seed 3: 5 fields checked, 891 ring frames checked (0 answered and 226 unanswered by stages 3 and 4), 36082 cycles
    BENCH PASS
    DOMAIN-OFF PASS: 9 outputs of jd_top known in 36068 cycles

Release 1.0
-----------

Release runs of 1.0
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` applies the release bars, under
which an open item fails and the figures must lie within 2% of
``runs/signoff.csv``. The runs were made in the checkout of clean-4, which
was moved forward by ``git pull`` to the commit of each run. Between
clean-4's commit 9cd34b8 and these commits only ``README.md``, ``doc/`` and
``runs/`` changed, ``runs/signoff.csv`` among them by clean-4's recording, so
the build of clean-4 was current and make rebuilt nothing. Each run wrote to
a folder of its own, so the top took the partition as a black box from
sof-stage-7, the passing run of the partition in ``build/signoff``::

    rel-stage-1  822075e  SIGNOFF PASS jd_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rel-top-1    822075e  SIGNOFF PASS jd_top: 31 passed; not applicable: frozen, rebuilt, faults
    rel-stage-2  0076ed7  SIGNOFF PASS jd_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rel-top-2    0076ed7  SIGNOFF PASS jd_top: 31 passed; not applicable: frozen, rebuilt, faults

Commit 0076ed7 is release 1.0, the first commit with the integration notes
and clean-4's records. 822075e, which added clean-4's figures to
``runs/signoff.csv``, was released first, and its runs are kept here.

Every check passed in each of the four runs, the record check included (16
of 16 figures within 2% of clean-4's). On a block of over 10,000 cells,
``--release`` leaves the kit's extra DRC rules out, and says so in its
report, here rel-stage-2's::

    PASS  drc          3 of 3 items passed, 655 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The full runs of clean-4 ran them at both levels with no marker: sof-stage-7
(drc 3 of 3 items, 1540 s) and sof-top-15 (drc 3 of 3 items, 2908 s). No
extra bench is configured, so ``--release`` leaves nothing else out.

Evidence for the requirements' own checks, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-level LVS. The sign-off command compares the extracted layout of the
top's GDS with its power-aware netlist of the routed database. In that
netlist (``build/signoff/jd_top/layout/final.pg.v`` of sof-top-15) the
partitions' supply pins are::

    jd_stage u_stage1 ( ... .VDD(VDD), .VSS(VSS), ... );
    jd_stage u_stage2 ( ... .VDD(VDD), .VSS(VSS), ... );
    jd_stage u_stage3 ( ... .VDD(VDD_SW), .VSS(VSS), ... );
    jd_stage u_stage4 ( ... .VDD(VDD_SW), .VSS(VSS), ... );

and the comparison passes with no open, short or port fault::

    PASS  lvs          13 of 13 items passed, 1213 s
    macro/jd_stage pass 0 faults at the macro's edge
    opens pass 0 opens
    shorts pass 0 shorts
    ports pass 0 port faults
    top/jd_top pass compared 110152 instances, 54991 nets and 190 ports

The rail check on the GDS (``make check-rails``, run again at commit 822075e
on clean-4's build, which is that of release 1.0) reads the top's GDS, the routed DEF and the partition's
abstract, and finds each partition's supply pins on the rail that the
database gives them, and every rail in one piece from its taps::

    u_stage1 VDD layout=VDD database=VDD wanted=VDD VSS layout=VSS database=VSS wanted=VSS ok
    u_stage2 VDD layout=VDD database=VDD wanted=VDD VSS layout=VSS database=VSS wanted=VSS ok
    u_stage3 VDD layout=VDD_SW database=VDD_SW wanted=VDD_SW VSS layout=VSS database=VSS wanted=VSS ok
    u_stage4 VDD layout=VDD_SW database=VDD_SW wanted=VDD_SW VSS layout=VSS database=VSS wanted=VSS ok
    rail VDD taps=6 reached=6 pieces=1 names=VDD ok
    rail VDD_SW taps=4 reached=4 pieces=1 names=VDD_SW ok
    rail VSS taps=6 reached=6 pieces=1 names=VSS ok
    RAILS PASS

The domain-off simulation (``make domain-off``, run again with the rail
check) runs the bench's two-stage test on the final netlists of both levels
with the outputs of u_stage3 and u_stage4 forced unknown from 180 ns::

    [180 ns] outputs of u_stage3 and u_stage4 forced to X
    SUMMARY test two_stage seed 3: 5 fields checked, 891 ring frames checked (0 answered and 226 unanswered by stages 3 and 4), 36082 cycles
    BENCH PASS
    switched outputs forced to X from 180 ns; 2675 ring beats read, 0 unknown
    DOMAIN-OFF PASS: 9 outputs of jd_top known in 36068 cycles

No always-on output and no ring read-back was unknown, and the five fields
matched the model's two-stage result.
