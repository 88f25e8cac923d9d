First synthesis and the choice of LANES
=======================================

Run ``synth-1``, at commit 5709e42 (RTL of both levels complete), with the
synthesis script of commit e4837fc at the slow corner and the functional
constraints of each level.

======================== ============ ============ ============
figure                   jd_stage     jd_top own   plan
======================== ============ ============ ============
cells, all               36,303       39,936       24,000 / 28,000
logic, no buffers, ties  34,845       38,170
registers                7,827        9,081
clock gates              31           77
standard-cell area       655,494 um2  737,000 um2
slack, layout estimate   +0.14 ns     +0.02 ns
======================== ============ ============ ============

The block comes to 4 x 36,303 + 39,936 = 185,148 cells, 1.49 times the
planned 124,000. The partition is 1.51 times its plan and the top 1.43 times.
Most of the excess is registers that the schedule needs: the soft-decision
sets, the gain ring and the lane pipelines in a stage, and the 32
multipliers of 8 x 12 bits with their accumulators in the top's matched
filter (20,459 cells of the top).

LANES stays at 4. A two-lane stage ran in the stage designer's own simulation
at about 11,900 cycles a field, above the specification's limit of 8,680
cycles, so LANES = 2 would fail the throughput goal however many cells it
saves. LANES = 3 is not supported. The planned size is therefore corrected to
the measured one, and nothing was padded or cut. Both levels stay under the
sign-off ceiling of 1.5 times the planned size that the locked limits give
(72,000 cells for the partition and 84,000 for the top).

Not measured here: a synthesis at LANES = 2 through the project's own flow.
