Runs
====

Each run that decided something, with its commit, the stage it reached and
its main figures at the slow corner. Slack is in ns. A dash means the run did
not reach or did not measure that figure. Records of the runs are beside this
table.

=========== ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================
run         commit   level    stage reached      WNS          TNS     hold   GR overflow  router DRC   area                       record
=========== ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================
synth-1     5709e42  jd_stage synthesis          +0.14 est.   -       -      -            -            655,494 um2 std cells      first_synthesis.rst
synth-1     5709e42  jd_top   synthesis          +0.02 est.   -       -      -            -            737,000 um2 std cells      first_synthesis.rst
layout-1    f4108a9  jd_stage route, extracted   +0.08        0       +0.14  0            0            die 1,782.24 x 1,005.48 um first_layout.rst
layout-1    f4108a9  jd_top   route, extracted   -15.97       -       +0.14  797          14           die 3,614.40 x 2,778.30 um first_layout.rst
early-1     83d28c3  jd_stage placement, early   -            -       -      -            -            -                          (sign-off --early PARTIAL)
netsim-1    a6984ec  both     netlist sims       -            -       -      -            -            -                          netsim.rst
bench-1     2c52da0  jd_top   RTL bench          -            -       -      -            -            -                          (10 of 10 runs pass)
mutants-1   f869a34  jd_top   mutants            -            -       -      -            -            -                          (24 of 30, control met)
placed-1    9802d24  jd_stage placement          -0.042       -0.055  -      -            -            die 1,784.64 x 1,009.26 um placed_timing.rst
placed-1    9802d24  jd_top   placement          -0.162       -0.162  -      -            -            die 3,619.20 x 2,782.08 um placed_timing.rst
=========== ======== ======== ================== ============ ======= ====== ============ ============ ========================== =======================

The placed figures of placed-1 are the worst of func4, func2 and shift. In
shift the partition has +2.42 ns and the top +0.37 ns. The routed partition of
placed-1 missed by 0.41 ns after extraction, on paths the run did not touch
(for example stage_id[1] to ``u_decision.weight[4]``); that is open.
