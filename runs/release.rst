Release 1.0
===========

Release runs
------------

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

Evidence for the requirements' own checks
-----------------------------------------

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
