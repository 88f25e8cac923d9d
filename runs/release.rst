Releases
========

Release 1.1
-----------

Release 1.1 is built from the files of commit 69db162: layout-15, with the
partition's setup repairs aimed at 0.6 ns and the top's at 0.5 ns, the routed
wires extracted as sign-off extracts them, the partition's abstract drawn
along its edges and closed inside, and timing views that bound flat timing.
The commits after it change only documents, which make does not read:
``README.md``, ``doc/``, ``runs/`` and the tool notes
(``tools/README.rst``). ``runs/signoff.csv`` holds the figures that
sof-stage-10 and sof-top-17 recorded.

The runs of record were made in the project's checkout, on a build that
make brought up to the files of commit 69db162 step by step, not from a clean
clone. Its partition was last laid out before commit a81ee83, and a later
rebuild gave the same DEF byte for byte. The top's ``signoff run --release``
was not run on this release. Both are the next work. The clean run clean-5,
from a fresh clone of commit a81ee83 into an empty build folder, signed the
partition off with
every goal (sof-stage-9) and passed 28 of the top's checks before it was
stopped in the routing check, which ran half an hour a strip of the die on
the partition's abstract of that commit, drawn in full with 2.3 million
shapes. Commit 1eca034 draws the abstract only along its edges, and commit
69db162 lowers the top's setup aim, so the top of clean-5 is superseded.

The runs on the files of commit 69db162 (own-12 is ``make`` of the own
checks, flat timing and the timing-view check, with their ``-bad`` targets;
the sign-off runs used ``--record``, which wrote ``runs/signoff.csv``)::

    sof-stage-10  SIGNOFF PASS jd_stage: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    rel-stage-3   SIGNOFF PASS jd_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sof-top-17    SIGNOFF FAIL jd_top (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
    ci-14         28 passed, 0 failed, 0 failed as listed in signoff/pending

rel-stage-3 is ``signoff run signoff/jd_stage.toml --release`` into a folder
of its own, after sof-stage-10 had recorded the partition's figures. Its
record check passed 16 of 16 figures within 2%, and, as on every release of
over 10,000 cells, it left the kit's extra DRC rules out; sof-stage-10 ran
them with no marker. The goal check of both partition runs passed both
goals::

    PASS  goals        2 of 2 items passed, 0 s

sof-top-17 passed 27 checks, every timing check among them (69 of 69 items,
setup +0.869 ns at slow and hold +0.122 ns at fast), and all three goals of
the top (field interval, die area and setup slack). Its three failures are
faults of the run, not of the layout::

    drc    run error klayout exited with -9: no output; see .../signoff/jd_top/drc/extra4.log
    lvs    inside/jd_stage error nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    levels jd_stage fail no run of its own has judged this GDS; see 'signoff help levels'

The top's run was started at 05:06, while sof-stage-10 (04:58 to 05:20) was
still writing ``build/signoff/jd_stage``, so it found no passing run of the
partition, and its power and IR drop left the partitions out (43.2 mW, and
0% on VDD_SW). One deck of the kit's extra rules was killed with the
machine's 47 GB shared by the top's run, the partition's run, CI and the own
checks. ``runs/signoff.csv`` keeps release 1.0's figures of the top, since no
passing top run recorded new ones. A run of those five checks alone on the same files (sof-top-18, ``--only
lvs,drc,levels,power,ir``), started at 06:32 once the partition's run had
ended, passed these before this was written, with DRC still running::

    PASS  power        4 of 4 items passed, 535 s
    PASS  ir           3 of 3 items passed, 917 s
    PASS  lvs          13 of 13 items passed, 1023 s

Its static drop is 0.41% on VDD, 0.32% on VDD_SW and 0.71% on VSS against
the top's 1.0% (release 1.0: 0.39%, 0.32% and 0.71%). A run limited so is
no sign-off.
Both runs of clean-5 are kept: sof-stage-9 passed as sof-stage-10 did, with
the same figures, and sof-top-16 had passed 28 checks, every timing, power,
IR, LVS and DRC check among them, when it was stopped in the routing check.
That check took 26 and 39 minutes for the first two of six strips of the
die on the partition's abstract of commit a81ee83, drawn in full with 2.3
million shapes. On the abstract of commit 1eca034, drawn only along the
partition's edges, the same check passed in 809 s (sof-top-17).

Evidence for the requirements' own checks, release 1.1
------------------------------------------------------

Top-level LVS. In the power-aware netlist of the routed top that sof-top-17
compared with the top's GDS (``build/signoff/jd_top/layout/final.pg.v``) the
partitions' supply pins are::

    u_stage1 .VDD(VDD) .VSS(VSS)
    u_stage2 .VDD(VDD) .VSS(VSS)
    u_stage3 .VDD(VDD_SW) .VSS(VSS)
    u_stage4 .VDD(VDD_SW) .VSS(VSS)

In sof-top-17 the comparison was refused before it started, since the
partition's run was missing. In sof-top-18, on the same files, it passed
(13 of 13 items), as it had on clean-5's layout at a81ee83 (sof-top-16).

The rail check on the GDS (``make check-rails``, own-12) finds each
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

The domain-off simulation (``make domain-off``, own-12) runs the bench's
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
