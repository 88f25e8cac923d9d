Runs
====

Each run that decided something, with its commit, the stage it reached and
its main figures at the slow corner. Slack is in ns. A dash means the run did
not reach or did not measure that figure. Records of the runs are beside this
table.

============ ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================
run          commit   level    stage reached      WNS          TNS     hold   GR overflow  router DRC   area                       record
============ ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================
synth-1      5709e42  jd_stage synthesis          +0.14 est.   -       -      -            -            655,494 um2 std cells      first_synthesis.rst
synth-1      5709e42  jd_top   synthesis          +0.02 est.   -       -      -            -            737,000 um2 std cells      first_synthesis.rst
layout-1     f4108a9  jd_stage route, extracted   +0.08        0       +0.14  0            0            die 1,782.24 x 1,005.48 um first_layout.rst
layout-1     f4108a9  jd_top   route, extracted   -15.97       -       +0.14  797          14           die 3,614.40 x 2,778.30 um first_layout.rst
early-1      83d28c3  jd_stage placement, early   -            -       -      -            -            -                          (sign-off --early PARTIAL)
netsim-1     a6984ec  both     netlist sims       -            -       -      -            -            -                          netsim.rst
bench-1      2c52da0  jd_top   RTL bench          -            -       -      -            -            -                          (10 of 10 runs pass)
mutants-1    f869a34  jd_top   mutants            -            -       -      -            -            -                          (24 of 30, control met)
placed-1     9802d24  jd_stage placement          -0.042       -0.055  -      -            -            die 1,784.64 x 1,009.26 um placed_timing.rst
placed-1     9802d24  jd_top   placement          -0.162       -0.162  -      -            -            die 3,619.20 x 2,782.08 um placed_timing.rst
util-1       b93c6af  jd_stage route              +0.41        0       +0.14  -            0            die 1,749.12 x 1,024.38 um top_utilization.rst
util-1       b93c6af  jd_top   tree, global route -1.24 clk    -       +0.11  0 / 0        -            die 3,567.36 x 2,740.50 um top_utilization.rst
ci-3         b93c6af  jd_stage route, extracted   -0.45        -8.29   +0.17  -            0            die 1,751.52 x 1,028.16 um (CI trial, below)
ci-3         b93c6af  jd_top   route              -1.90 est.   -3.79   +0.14  0            4            die 3,586.56 x 2,755.62 um (CI trial, below)
stage-eco-1  ff293fd  jd_stage ECO, extracted     +0.10        0       +0.10  -            0            die 1,751.52 x 1,028.16 um closure.rst
sof-stage-1  ff293fd  jd_stage sign-off           -0.032 s/o   -0.061  +0.119 -            0            power 60.3 mW              closure.rst
exp-base     90ed3d4  jd_stage global route       -0.13 est.   -       -0.10  4,237        -            -                          channel_congestion.rst
exp-A        90ed3d4  jd_stage global route       +0.28 est.   -       +0.01  341          -            -                          channel_congestion.rst
exp-B        90ed3d4  jd_stage global route       +0.42 est.   -       -0.20  19           -            -                          channel_congestion.rst
layout-2     3260b80  jd_stage ECO, extracted     +0.22        0       +0.12  -            0            die 1,751.52 x 1,028.16 um closure.rst
layout-2     3260b80  jd_top   ECO, extracted     +0.74        0       +0.14  16           1            die 3,586.56 x 2,755.62 um closure.rst
layout-3     f2c0eeb  jd_top   ECO, extracted     +0.24        0       +0.13  -            0            die 3,586.56 x 2,755.62 um closure.rst
layout-4     912b96b  jd_stage ECO, extracted     +0.25        0       +0.11  40           0            die 1,756.80 x 1,031.94 um closure.rst
sof-top-1    912b96b  jd_top   sign-off           met, 69/69   0       met    -            -            -                          closure.rst
layout-5     d3ba2df  jd_top   ECO, extracted     +0.51        0       +0.13  7            0            die 3,597.12 x 2,766.96 um closure.rst
own-2        d3ba2df  both     own checks         +0.25 flat   0       +0.10  -            -            -                          closure.rst
layout-6     0044c20  jd_top   ECO, extracted     +0.44        0       +0.13  -            0            die 3,597.12 x 2,766.96 um closure.rst
sof-stage-2  912b96b  jd_stage sign-off           +0.349 s/o   0       +0.099 -            0            power 60.6 mW, IR 0.088%   signoff_runs.rst
layout-7     1df28d1  jd_top   ECO, extracted     +0.74        0       +0.13  -            0            die 3,597.12 x 2,766.96 um closure.rst
layout-8     3168599  jd_top   ECO, extracted     +0.74        0       +0.13  -            0            die 3,597.12 x 2,766.96 um closure.rst
sof-top-4    3168599  jd_top   sign-off, part     met, 69/69   0       met    -            -            -                          signoff_runs.rst
ci-5         3168599  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
own-4        3168599  both     own checks         +0.25 flat   0       +0.10  -            -            -                          signoff_runs.rst
layout-9     ad8a69a  jd_top   ECO, extracted     +1.01        0       +0.13  -            0            die 3,597.12 x 2,766.96 um signoff_runs.rst
layout-9     ad8a69a  jd_stage ECO, extracted     +0.25        0       +0.11  40           0            die 1,756.80 x 1,031.94 um signoff_runs.rst
sof-stage-3  912b96b  jd_stage sign-off, PASS     +0.349 s/o   0       +0.099 -            0            power 60.6 mW, IR 0.088%   signoff_runs.rst
layout-10    dcf740f  jd_top   ECO, extracted     +1.03        0       +0.13  -            0            die 3,597.12 x 2,766.96 um signoff_runs.rst
own-6        dcf740f  both     own checks         +0.25 flat   0       +0.11  -            -            -                          signoff_runs.rst
layout-11    c1ea5d9  jd_top   ECO, extracted     +0.81        0       +0.13  -            0            die 3,597.12 x 2,766.96 um signoff_runs.rst
own-7        c1ea5d9  both     own checks         +0.25 flat   0       +0.11  -            -            -                          signoff_runs.rst
ci-6         de2debf  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
layout-12    c9b74a5  jd_top   ECO, extracted     +0.85        0       +0.12  -            0            die 3,597.12 x 2,766.96 um signoff_runs.rst
sof-top-7    c9b74a5  jd_top   sign-off, part     met, 69/69   0       met    -            -            IR VSS 0.69%               signoff_runs.rst
own-8        c9b74a5  both     own checks         +0.25 flat   0       +0.11  -            -            -                          signoff_runs.rst
sof-stage-4  7e9647d  jd_stage sign-off, PASS     +0.349 s/o   0       +0.099 -            0            power 60.6 mW, IR 0.088%   signoff_runs.rst
ci-7         7e9647d  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
sof-top-8    7e9647d  jd_top   sign-off, stopped  met, 69/69   0       met    -            -            no partition power         signoff_runs.rst
sof-top-10   6181f13  jd_top   sign-off, PASS     +0.863 s/o   0       +0.137 -            0            power 285 mW, IR 0.69%     signoff_runs.rst
clean-1      2438461  both     make signoff, PASS +0.863 s/o   0       +0.137 -            0            same DEFs as layouts 9, 12 signoff_runs.rst
ci-8         6e209f3  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
drc-top-1    9f70d72  jd_top   sign-off drc only  -            -       -      -            0            862 rules, 3.9 GB a deck   signoff_runs.rst
sof-top-11   e37c403  jd_top   sign-off, stopped  -            -       -      -            -            25 checks passed           (stopped for gr-trial-1)
gr-trial-1   e37c403  jd_top   global route       +1.09 est.   -       -0.23  1,044        -            partitions blocked         signoff_runs.rst
sof-stage-5  921f761  jd_stage sign-off, PASS     +0.349 s/o   0       +0.099 -            0            clean-2, 28 checks         signoff_runs.rst
sof-top-12   921f761  jd_top   sign-off, PASS     +0.863 s/o   0       +0.137 -            0            clean-2, extra DRC rules   signoff_runs.rst
gr-trial-2   921f761  jd_top   global route       +0.90 est.   -       -0.05  52 (try G)   -            partitions blocked, C to G signoff_runs.rst
layout-13    40ef5d4  jd_top   final, ECO         +0.63 flow   0       +0.12  36           0            no top wire passes through signoff_runs.rst
own-9        40ef5d4  both     own checks         +0.25 flat   0       +0.11  -            -            top 62.0% placed           signoff_runs.rst
ci-9         40ef5d4  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
sof-top-13   40ef5d4  jd_top   sign-off, stopped  met, 69/69   0       met    -            -            lvs: partition run stale   signoff_runs.rst
sof-stage-6  40ef5d4  jd_stage sign-off, PASS     +0.349 s/o   0       +0.099 -            0            layout-9 rebuilt unchanged signoff_runs.rst
sof-top-14   40ef5d4  jd_top   sign-off, PASS     +0.885 s/o   0       +0.141 -            0            power 286 mW, IR 0.70%     signoff_runs.rst
mutants-2    d150778  jd_top   mutants            -            -       -      -            -            -                          mutants_2.rst
mutants-stg  3919152  jd_stage mutants            -            -       -      -            -            -                          mutants_stage.rst
gr-trial-3   40ef5d4  jd_top   global route       -            -       -      50 to 4      -            foot of the channel        signoff_runs.rst
review-1     dfcfaa9  jd_top   RTL bench, 12 runs -            -       -      -            -            departures' checkers pass  departure_review.rst
layout-14    b374ae6  jd_top   final, ECO         +0.63 flow   0       +0.10  10           0            foot cleared               signoff_runs.rst
ci-10        dac2cfd  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
views-1      f252d6a  jd_top   sign-off timing    -0.015 s/o   -       met    3            0            min_period, views reverted signoff_runs.rst
clean-3      dac2cfd  both     make signoff, stop -            -       -      -            -            partition 26 checks passed (stopped: platform Liberty)
timing-1     95b05ab  jd_top   sign-off timing    +0.579 s/o   0       +0.109 -            -            kit Liberty, 69 of 69      signoff_runs.rst
ci-11        07c9c30  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
sof-stage-7  9cd34b8  jd_stage sign-off, PASS     +0.159 s/o   0       +0.083 -            0            clean-4, kit Liberty       signoff_runs.rst
sof-top-15   9cd34b8  jd_top   sign-off, PASS     +0.579 s/o   0       +0.109 10           0            clean-4, power 289 mW      signoff_runs.rst
own-10       9cd34b8  both     own checks         +0.158 flat  0       +0.083 -            -            clean-4, sign-off wires    flat_timing.rst
rel-stage-1  822075e  jd_stage release, PASS      +0.159 s/o   0       +0.083 -            0            30 checks, record 16 of 16 release.rst
rel-top-1    822075e  jd_top   release, PASS      +0.579 s/o   0       +0.109 -            0            31 checks, record 16 of 16 release.rst
rel-stage-2  0076ed7  jd_stage release, PASS      +0.159 s/o   0       +0.083 -            0            release 1.0, 30 checks     release.rst
rel-top-2    0076ed7  jd_top   release, PASS      +0.579 s/o   0       +0.109 -            0            release 1.0, 31 checks     release.rst
ci-12        0076ed7  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
margin-A     e34607c  jd_stage route, extracted   +0.13 s/w    -       -      -            0            tree skew limit 0.12 ns    margin_views.rst
margin-B     e34607c  jd_stage route, extracted   +0.36 s/w    -       -      -            0            A, setup aim 0.5 ns        margin_views.rst
margin-C     e34607c  jd_stage route, extracted   +0.37 s/w    -       -      -            0            setup aim 0.5 ns           margin_views.rst
margin-D     e34607c  jd_stage route, extracted   +0.44 s/w    -       -      -            0            C, capture flops at pins   margin_views.rst
margin-E     e34607c  jd_stage route, extracted   +0.42 s/w    -       -      -            0            D, tree skew limit 0.2 ns  margin_views.rst
margin-F     e34607c  jd_stage route, extracted   +0.55 s/w    0       +0.09  -            0            D, setup aim 0.6 ns (kept) margin_views.rst
extract-1    e34607c  jd_stage final extraction   -            -       -      -            -            router +4.1% C, open equal margin_views.rst
views-2      e34607c  jd_stage views, bound       -            -       -      -            -            router's wires: 20-41 ps   margin_views.rst
layout-15    69db162  jd_stage final, ECO         +0.55 flow   0       +0.09  -            0            die 1,756.80 x 1,031.94 um margin_views.rst
layout-15    69db162  jd_top   final, ECO         +0.70 flow   0       +0.12  10           0            die 3,597.12 x 2,766.96 um margin_views.rst
sof-stage-8  a81ee83  jd_stage sign-off, record   +0.486 s/o   0       +0.088 -            0            only record failed (1.0)   margin_views.rst
ci-13        a81ee83  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
sof-stage-9  a81ee83  jd_stage sign-off, PASS     +0.486 s/o   0       +0.088 -            0            clean-5, 29 checks         release.rst
sof-top-16   a81ee83  jd_top   sign-off, stopped  +0.619 s/o   0       +0.119 10           -            clean-5, routing check     release.rst
own-11       a81ee83  both     own checks, part   +0.545 flat  0       +0.088 -            -            clean-5, views bounded     timing_model.rst
ci-14        69db162  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
sof-stage-10 69db162  jd_stage sign-off, PASS     +0.486 s/o   0       +0.088 -            0            29 checks, goals met       release.rst
sof-top-17   69db162  jd_top   sign-off, FAIL     +0.869 s/o   0       +0.122 10           0            27 passed, run faults      release.rst
own-12       69db162  both     own checks         +0.545 flat  0       +0.088 -            -            views bounded              timing_model.rst
rel-stage-3  69db162  jd_stage release, PASS      +0.486 s/o   0       +0.088 -            0            30 checks, record 16 of 16 release.rst
sof-top-18   69db162  jd_top   lvs, drc, levels   -            -       -      -            -            lvs, power, ir pass        release.rst
clean-6      261875d  both     make signoff, PASS -            -       -      -            -            release 1.1, clean clone   release.rst
sof-stage-11 261875d  jd_stage sign-off, PASS     +0.486 s/o   0       +0.088 -            0            clean-6, 29 checks         release.rst
sof-top-19   261875d  jd_top   sign-off, PASS     +0.869 s/o   0       +0.122 10           0            clean-6, power 289 mW      release.rst
own-13       261875d  both     own checks         +0.545 flat  0       +0.088 -            -            clean-6, views bounded     release.rst
rel-stage-4  261875d  jd_stage release, PASS      +0.486 s/o   0       +0.088 -            0            release 1.1, 30 checks     release.rst
rel-top-3    261875d  jd_top   release, PASS      +0.869 s/o   0       +0.122 -            0            release 1.1, 31 checks     release.rst
ci-15        261875d  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
rel-stage-5  f577b77  jd_stage release, PASS      +0.486 s/o   0       +0.088 -            0            clean-6 build, 30 checks   release.rst
rel-top-4    f577b77  jd_top   release, PASS      +0.869 s/o   0       +0.122 -            0            clean-6 build, 31 checks   release.rst
base-1       b939168  both     make signoff, FAIL -            -       -      -            -            1.1 design, 1.2 limits     power_area.rst
sof-stage-12 b939168  jd_stage sign-off, FAIL     +0.486 s/o   0       +0.088 -            0            859,253 um2, 61.45 mW      power_area.rst
sof-top-20   b939168  jd_top   power only         -            -       -      -            -            289.04 mW                  power_area.rst
area-1       b939168+ jd_stage route, extracted   +0.47        0       +0.09  -            0            859,111 um2, smaller die   power_area.rst
area-2       b939168+ jd_stage route, extracted   +0.54        0       +0.12  -            0            842,649 um2                power_area.rst
area-3       b939168+ jd_stage route, extracted   +0.55        0       +0.13  -            0            841,551 um2                power_area.rst
area-4       b939168+ jd_stage route, extracted   +0.52        0       +0.12  -            0            840,368 um2                power_area.rst
sof-stage-13 b939168+ jd_stage sign-off, FAIL     +0.502 s/o   0       +0.123 -            0            area-4, 44.81 mW           power_area.rst
area-5       b939168+ jd_stage route, extracted   +0.51        0       +0.09  -            0            833,231 um2                power_area.rst
area-6       b939168+ jd_stage route, extracted   +0.16        0       +0.10  -            0            827,216 um2                power_area.rst
area-7       b939168+ jd_stage route, extracted   +0.47        0       +0.11  -            0            824,173 um2                power_area.rst
area-8       70b9051  jd_stage route, extracted   +0.56        0       +0.11  3 tracks     0            826,294 um2                power_area.rst
area-9       70b9051+ jd_stage route, extracted   +0.51        0       +0.11  -            0            826,049 um2                power_area.rst
area-10      70b9051+ jd_stage route, extracted   +0.55        0       +0.11  -            0            828,413 um2                power_area.rst
top-1        70b9051  jd_top   route, extracted   +0.89        0       +0.09  26 tracks    0            density 0.68               power_area.rst
top-2        70b9051  jd_top   global route       +1.18 GR     0       +0.10  10 tracks    -            density 0.64               power_area.rst
clean-7      70b9051  both     sign-off, stopped  -            -       -      -            -            gatesim failed             power_area.rst
clean-8      5d3a0f4  both     make signoff, OPEN -            -       -      -            -            release 1.2, clean clone   release.rst
sof-stage-14 5d3a0f4  jd_stage sign-off, OPEN     +0.511 s/o   0       +0.114 3 tracks     0            826,294 um2, 45.00 mW      release.rst
sof-top-21   5d3a0f4  jd_top   sign-off, OPEN     +0.860 s/o   0       +0.090 3 tracks     0            971,887 um2, 217.19 mW     release.rst
own-14       5d3a0f4  both     own checks         +0.751 flat  0       +0.090 -            -            clean-8, views bounded     release.rst
ci-16        5d3a0f4  both     CI from a clone    -            -       -      -            -            -                          (28 passed, 0 failed)
rel-make-1   5d3a0f4  both     make, fresh clone  -            -       -      -            -            same DEF as clean-8        release.rst
rel-stage-6  3d5fb8f  jd_stage release, FAIL      +0.511 s/o   0       +0.114 -            0            listed goal alone          release.rst
rel-top-5    3d5fb8f  jd_top   release, FAIL      +0.860 s/o   0       +0.090 -            0            listed rows alone          release.rst
crossing-1   c5110ea  jd_top   unit bench         -            -       -      -            -            fails on 70c7764's RTL     ring_crossing.rst
base-2       70c7764  both     route, extracted   +0.86        0       +0.09  3 tracks     0            release 1.2 rebuilt        ring_crossing.rst
top-3        c5110ea  jd_top   route, extracted   +0.88        0       +0.09  62 tracks    0            968,171 um2                ring_crossing.rst
band-1       c5110ea+ jd_top   global route       -            -       -      185 tracks   -            reserve seen by placer     ring_crossing.rst
band-2       c5110ea+ jd_top   global route       -            -       -      729 tracks   -            soft blockage, pin rows    ring_crossing.rst
band-3       c5110ea+ jd_top   global route, FAIL -            -       -      16,604 edges -            filter fenced              ring_crossing.rst
band-4       c5110ea+ jd_top   route              +1.08        0       +0.10  35 tracks    -            fenced first placement     ring_crossing.rst
band-5       c5110ea+ jd_top   route              +1.25        0       +0.10  42 tracks    -            fenced full first place    ring_crossing.rst
clean-9      6ce694b  both     make signoff, OPEN -            -       -      -            -            release 1.3, clean clone   ring_crossing.rst
sof-stage-15 6ce694b  jd_stage sign-off, OPEN     +0.511 s/o   0       +0.114 3 tracks     0            826,294 um2, 45.00 mW      ring_crossing.rst
sof-top-22   6ce694b  jd_top   sign-off, OPEN     +0.898 s/o   0       +0.091 62 tracks    0            968,171 um2, 217.68 mW     ring_crossing.rst
own-15       6ce694b  both     own checks         +0.751 flat  0       +0.091 -            -            clean-9, views bounded     ring_crossing.rst
ci-17        b4c4c3f  both     CI from a clone    -            -       -      -            -            -                          (29 passed, 0 failed)
rel-stage-7  b4c4c3f  jd_stage release, FAIL      +0.511 s/o   0       +0.114 -            0            listed goal alone          release.rst
rel-top-6    b4c4c3f  jd_top   release, FAIL      +0.898 s/o   0       +0.091 -            0            listed rows alone          release.rst
crossing-2   1177891  both     unit bench         -            -       -      -            -            fails on 8052d32's RTL     reset_handshakes.rst
snapshot-1   1177891  jd_top   RTL bench          -            -       -      -            -            fails on 8052d32's RTL     reset_handshakes.rst
clean-10     f0f4f36  both     make signoff, FAIL -            -       -      -            -            timing views, 8 arcs       reset_handshakes.rst
sof-stage-16 f0f4f36  jd_stage sign-off, OPEN     +0.410 s/o   0       +0.095 124 tracks   0            828,160 um2, 45.28 mW      reset_handshakes.rst
sof-top-23   f0f4f36  jd_top   sign-off, OPEN     +0.784 s/o   0       +0.091 9 tracks     0            978,670 um2, 218.54 mW     reset_handshakes.rst
own-16       f0f4f36  both     own checks, FAIL   -            -       -      -            -            views 1.73 ns optimistic   reset_handshakes.rst
clean-11     577b6bc  both     make signoff, FAIL -            -       -      -            -            top crossings, clocks      reset_handshakes.rst
sof-stage-17 577b6bc  jd_stage sign-off, OPEN     +0.543 s/o   0       +0.099 12 tracks    0            825,640 um2, 45.05 mW      reset_handshakes.rst
sof-top-24   577b6bc  jd_top   sign-off, FAIL     +0.795 s/o   0       +0.094 40 tracks    0            975,760 um2, 218.03 mW     reset_handshakes.rst
own-17       577b6bc  both     own checks         -            -       -      -            -            timing checks not run      reset_handshakes.rst
top-4        473a13c  jd_top   route, extracted   -            -       -      3 tracks     0            crossings, clocks pass     reset_handshakes.rst
ci-18        473a13c  both     CI from a clone    -            -       -      -            -            -                          (29 passed, 0 failed)
clean-12     473a13c  both     make signoff, OPEN -            -       -      -            -            release 1.4, clean clone   reset_handshakes.rst
sof-stage-18 473a13c  jd_stage sign-off, OPEN     +0.543 s/o   0       +0.099 12 tracks    0            825,640 um2, 45.05 mW      reset_handshakes.rst
sof-top-25   473a13c  jd_top   sign-off, OPEN     +0.767 s/o   0       +0.087 3 tracks     0            969,910 um2, 217.57 mW     reset_handshakes.rst
own-18       473a13c  both     own checks         +0.762 flat  0       +0.087 -            -            clean-12, views bounded    reset_handshakes.rst
request-1    a33bc9e  jd_top   RTL bench          -            -       -      -            -            3 settle mutants fail      power_request.rst
ci-19        8cc31bb  both     CI from a clone    -            -       -      -            -            -                          (29 passed, 0 failed)
clean-13     8cc31bb  both     make signoff, OPEN -            -       -      -            -            release 1.5, clean clone   power_request.rst
sof-stage-19 8cc31bb  jd_stage sign-off, OPEN     +0.543 s/o   0       +0.099 12 tracks    0            825,640 um2, 45.05 mW      power_request.rst
sof-top-26   8cc31bb  jd_top   sign-off, OPEN     +0.767 s/o   0       +0.087 3 tracks     0            969,910 um2, 217.57 mW     power_request.rst
own-19       8cc31bb  both     own checks         +0.762 flat  0       +0.087 -            -            clean-13, views bounded    power_request.rst
rel-stage-8  8cc31bb  jd_stage release, FAIL      +0.543 s/o   0       +0.099 -            0            listed goal alone          release.rst
rel-top-7    8cc31bb  jd_top   release, FAIL      +0.767 s/o   0       +0.087 -            0            listed rows alone          release.rst
============ ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================

RTL freeze: the RTL was frozen at commit e2c4b37. The RTL changes since
then are listed in the README under RTL freeze; none of the runs from
stage-eco-1 to release 1.1 called for one. CI checks coverage from here on.

From stage-eco-1 on, setup is at the slow corner and hold at the fast one.
"s/o" marks a figure of the sign-off command; "flat" one of the project's flat
timing; "s/w" one timed on the open extractor's wires at sign-off's slow
factor, func mode only. The margin runs were made from layout-9's placement
with the scripts of e34607c changed as their record says, before the changes
were committed. The layouts from layout-2 on were made with eight threads, the top of
layout-6 with six. GR overflow is in tracks over the adjusted capacity.
Layout-5's GDS had u_stage3 and u_stage4 out of place (see closure.rst), so
its layout was rebuilt as layout-6 and its sign-off run stopped.

The placed figures of placed-1 are the worst of func4, func2 and shift. In
shift the partition has +2.42 ns and the top +0.37 ns. The routed partition of
placed-1 missed by 0.41 ns after extraction, on paths the run did not touch
(for example stage_id[1] to ``u_decision.weight[4]``); that is open.

ci-3 is a run of ``bash .ci/run`` from a fresh clone of commit b93c6af with
ten threads. It took 21 minutes. Placed WNS in func4, func2 and shift,
measured with ``scripts/report_modes.tcl`` on its checkpoints: partition
+0.201, +0.201 and +3.656 ns, top +0.165, +0.165 and -0.019 ns. The top's
placed utilization by the floorplan check is 65%, and its floorplan 61.5%.
The flow gate on the routed top found 3 supply nets in more than one piece,
4 router violations and -7.22 ns with placement estimates (rst_n into the
stages' resets and the taps into the tap bypass); these stand in
signoff/pending. Mutants caught 25 of 30.

ci-4 repeated the CI entry point from a fresh clone of commit ef63e8f, which
changes only documents and the pending list. Every layout figure came out as
in ci-3, and the run closed with 28 passed, 0 failed in 23 minutes.
