Power and area, release 1.1 and release 1.2
===========================================

Release 1.1 signed off with setup margin, but the partition came out larger
than its plan and its power had not been worked on. This record gives where
the area and the power went in release 1.1, the fixes of release 1.2 with the
line of each table that they attack, and the figures of release 1.2.

The release 1.1 figures come from base-1, ``make -k -j2 signoff`` from a
clone of commit b939168 (release 1.1's design files) with the limits of
release 1.2, and from sof-top-20, the top's power check on that build
(``signoff run signoff/jd_top.toml --only power``), since base-1 stopped
before the top when the partition failed its two new goals. The release 1.2
figures come from clean-8, ``make -k -j2 signoff`` from a clone of commit
5d3a0f4. Power is sign-off's, on the bench's workload run at the typical
corner with extracted wires, the same run, window and method in both
releases. Units and clock gates are tabulated from each run's instance power
table and activity by ``scripts/power_by_unit.py``, and the area that each
layout step adds to the synthesized netlist by ``scripts/area_by_stage.py``,
which classes each new cell by its name and each changed cell by its master.

Power split
-----------

Sign-off's figures, in mW. At the top, macros include the four partitions,
each with the figure of its own run, and the top's seven SRAMs.

================ ============ ============ ============ ============
class            partition    partition    top          top
                 1.1          1.2          1.1          1.2
================ ============ ============ ============ ============
clock            9.71         5.84         8.60         6.94
sequential       30.15        18.27        22.90        18.62
combinational    10.61        9.92         5.21         5.08
macro            10.97        10.97        252.33       186.55
leakage          0.012        0.011        0.014        0.014
total            61.45        45.00        289.04       217.19
goal                          55.0                      260.0
================ ============ ============ ============ ============

Largest consumers by unit
-------------------------

The partition's twenty largest consumers on the workload, in mW. Synthesis
keeps the names of registers but not those of the logic between them, so
that logic stands as one line.

======================================== ============ ============
unit                                     1.1 (mW)     1.2 (mW)
======================================== ============ ============
clock tree buffers                       9.61         5.60
logic cells without a unit name          8.76         8.29
g_lane[].u_lane                          8.44         8.53
u_accumulator                            7.09         2.28
u_decision                               3.71         1.58
u_resp0 (SRAM)                           2.91         2.91
u_resp1 (SRAM)                           2.91         2.91
u_statistic                              2.76         0.52
u_bank0 (SRAM)                           2.58         2.58
u_bank1 (SRAM)                           2.58         2.58
u_input                                  1.59         1.07
u_output                                 1.58         1.33
repair and port buffers                  1.51         1.59
u_control                                1.08         1.03
g_response[].u_port                      0.78         0.19
g_bank[].u_port                          0.75         0.36
u_update                                 0.67         0.39
u_resp0                                  0.44         0.36
u_resp1                                  0.41         0.34
u_bank1                                  0.36         -
u_status                                 -            0.18
======================================== ============ ============

The top's, without the partitions:

======================================== ============ ============
unit                                     1.1 (mW)     1.2 (mW)
======================================== ============ ============
u_matched_filter                         13.24        12.19
clock tree buffers                       8.55         6.85
logic cells without a unit name          4.09         4.18
u_builder                                2.46         2.47
u_link_out                               2.28         1.48
u_output                                 1.64         0.68
u_resp0 (SRAM)                           1.55         1.55
u_resp1 (SRAM)                           1.55         1.55
u_input1 (SRAM)                          0.96         0.96
u_input0 (SRAM)                          0.96         0.96
repair and port buffers                  0.93         0.84
u_output1 (SRAM)                         0.56         0.56
u_output0 (SRAM)                         0.56         0.56
u_estimates (SRAM)                       0.40         0.40
u_resp0                                  0.39         0.21
u_resp1                                  0.39         0.18
u_estimate_in                            0.32         0.32
u_output1                                0.31         -
u_output0                                0.31         -
u_sample_in                              0.30         0.30
u_status                                 -            0.24
u_ring_node                              -            0.16
======================================== ============ ============

Area added after synthesis
--------------------------

Standard cells and their area (um2) that the layout steps add to the
synthesized netlist, by class, to the final database. Setup repair counts the
buffers of timing repair and every change of a cell's size; electrical
repair the buffers of slew, load and fanout repair, among them the scan
enable's tree.

======================================== =================== =================== =================== ===================
class                                    partition 1.1       partition 1.2       top 1.1             top 1.2
======================================== =================== =================== =================== ===================
synthesized netlist                      36,542 / 660,336    35,110 / 649,316    41,292 / 756,398    39,415 / 741,320
scan flop swap                           0 / 114,612         0 / 114,670         0 / 134,019         0 / 134,120
setup repair buffers and sizing          892 / 5,249         845 / 4,906         601 / 5,674         69 / 8,158
slew, load and fanout repair buffers     2,251 / 16,858      2,551 / 19,100      3,616 / 28,074      4,309 / 33,565
hold buffers and delay cells             2,380 / 20,782      533 / 5,108         3,488 / 29,399      892 / 9,272
clock tree buffers                       2,012 / 26,879      1,848 / 23,796      2,177 / 29,596      2,510 / 34,232
port buffers                             189 / 1,417         188 / 1,408         185 / 1,390         185 / 1,408
ties, tap and end cells, antenna diodes  1,808 / 13,120      1,101 / 7,991       2,432 / 17,326      1,396 / 9,812
final database                           46,074 / 859,253    42,176 / 826,294    53,791 / 1,001,875  48,776 / 971,887
======================================== =================== =================== =================== ===================

Clock gating
------------

Registers behind a clock gate, and the share of clock edges that each gate
passes on the workload. Gates of one array stand on one line.

Partition, release 1.1: 6,020 of 7,896 registers (76.2%) behind 31 gates.

================================================ ====== ========== ==========
gate                                             gates  registers  duty
================================================ ====== ========== ==========
g_lane[].u_lane.u_gate                           4      1136       85.5%
u_accumulator.u_gate                             1      992        81.8%
u_control.u_first_gate                           1      64         5.1%
u_control.u_pair_gate                            1      128        5.1%
u_decision.u_next_gate                           1      544        5.1%
u_decision.u_ring_gate                           1      288        85.5%
u_decision.u_soft_gate                           1      512        0.3%
u_input.g_ring[].u_energy_gate                   2      672        2.7%
u_input.g_ring[].u_gain_gate                     2      512        2.7%
u_input.u_fifo.g_entry[].u_gate                  4      268        3.6%
u_output.u_fifo.g_entry[].u_gate                 4      272        3.6%
u_statistic.u_queue.g_entry[].u_gate             8      464        0.6%
u_update.u_gate                                  1      168        5.1%
================================================ ====== ========== ==========

Partition, release 1.2: 7,214 of 7,900 registers (91.3%) behind 64 gates.

================================================ ====== ========== ==========
gate                                             gates  registers  duty
================================================ ====== ========== ==========
g_bank[].u_port.u_address_gate                   2      18         30.6%
g_bank[].u_port.u_data_gate                      2      128        22.8%
g_lane[].u_lane.g_sum[].u_sum_gate               4      168        81.8%
g_lane[].u_lane.u_gate                           4      968        85.5%
g_response[].u_port.u_address_gate               2      16         46.5%
g_response[].u_port.u_data_gate                  2      128        1.9%
u_accumulator.g_ring[].u_gate                    4      992        20.5%
u_bank0.u_capture_gate                           1      64         17.8%
u_bank1.u_capture_gate                           1      64         17.8%
u_control.u_first_gate                           1      64         5.1%
u_control.u_pair_gate                            1      128        5.1%
u_decision.g_ring[].u_gate                       4      288        21.4-21.7%
u_decision.u_arrive_gate                         1      73         5.1%
u_decision.u_held_gate                           1      33         5.1%
u_decision.u_imag_gate                           1      24         5.1%
u_decision.u_next_gate                           1      544        5.1%
u_decision.u_real_gate                           1      8          5.1%
u_decision.u_scale_gate                          1      24         5.1%
u_decision.u_soft_gate                           1      512        0.3%
u_input.g_header[].u_gate                        2      106        0.0%
u_input.g_ring[].u_energy_gate                   2      672        2.7%
u_input.g_ring[].u_gain_gate                     2      512        2.7%
u_input.u_fifo.g_entry[].u_gate                  4      268        3.6%
u_output.u_fifo.g_entry[].u_gate                 4      272        3.6%
u_output.u_spare_gate                            1      67         14.4%
u_resp0.u_capture_gate                           1      64         44.6%
u_resp1.u_capture_gate                           1      64         44.6%
u_statistic.u_captured_gate                      1      149        5.1%
u_statistic.u_queue.g_entry[].u_gate             8      464        0.6%
u_statistic.u_summed_gate                        1      80         5.1%
u_update.u_difference_gate                       1      84         9.9%
u_update.u_gate                                  1      168        5.1%
================================================ ====== ========== ==========

Top, release 1.1: 7,631 of 9,233 registers (82.6%) behind 77 gates.

================================================ ====== ========== ==========
gate                                             gates  registers  duty
================================================ ====== ========== ==========
u_builder.u_results_gate                         1      592        0.5%
u_builder.u_work_gate                            1      1275       22.7%
u_matched_filter.u_body_gate                     1      1860       41.2%
u_matched_filter.u_even.u_shift_gate             1      512        5.1%
u_matched_filter.u_head_gate                     1      124        41.2%
u_matched_filter.u_odd.u_shift_gate              1      512        5.1%
u_matched_filter.u_pipe_gate                     1      1124       69.3%
u_ring_node.g_setting[].u_byte_gate              68     544        0.0%
u_ring_node.u_hold_gate                          1      544        0.0%
u_snapshot.u_copy_gate                           1      544        0.0%
================================================ ====== ========== ==========

Top, release 1.2: 8,411 of 9,240 registers (91.0%) behind 96 gates.

================================================ ====== ========== ==========
gate                                             gates  registers  duty
================================================ ====== ========== ==========
u_builder.u_results_gate                         1      592        0.5%
u_builder.u_work_gate                            1      1275       22.7%
u_estimates.u_capture_gate                       1      32         7.4%
u_input0.u_capture_gate                          1      48         7.8%
u_input1.u_capture_gate                          1      48         7.8%
u_link_out.u_fifo.g_entry[].u_gate               3      201        3.2-8.0%
u_matched_filter.g_next[].u_gate                 4      192        2.6%
u_matched_filter.u_beta_gate                     1      64         41.2%
u_matched_filter.u_body_gate                     1      1860       41.2%
u_matched_filter.u_even.u_shift_gate             1      512        5.1%
u_matched_filter.u_head_gate                     1      124        41.2%
u_matched_filter.u_now_gate                      1      192        2.6%
u_matched_filter.u_odd.u_shift_gate              1      512        5.1%
u_matched_filter.u_pipe_gate                     1      676        69.3%
u_output.u_fifo.g_entry[].u_gate                 3      195        0.0-2.6%
u_output0.u_capture_gate                         1      64         1.3%
u_output1.u_capture_gate                         1      64         1.3%
u_resp0.u_capture_gate                           1      64         22.3%
u_resp1.u_capture_gate                           1      64         22.3%
u_ring_node.g_setting[].u_byte_gate              68     544        0.0%
u_ring_node.u_hold_gate                          1      544        0.0%
u_snapshot.u_copy_gate                           1      544        0.0%
================================================ ====== ========== ==========

Fixes
-----

Each fix names the line that it attacks.

**Code and decision rings** (power: sequential and clock; units
u_accumulator and u_decision). The accumulator held the 16 code sums in one
ring of 992 flops that turned on every step of a pass, 81.8% of the cycles,
for 7.09 mW. Each code's sum now lives in the ring of its residue mod 4,
which turns only on its own codes; the decision ring of 288 flops is split
the same way. The 4-to-1 selections that this needs cost about 5,300 um2
of synthesized area. The accumulator drew 2.28 mW in release 1.2.

**Gates on load-enabled registers** (power: sequential; area: synthesis).
Registers that load on an enable but stood on the free clock, with a
multiplexer holding their value, now load behind a ``jd_clock_gate`` with
its test enable on scan_en: the memory ports' address and write data, the
statistic's capture and sum stages, the update's differences, the lanes'
sums, the link header, the output spare and the decision's per-code
registers. At the top the matched filter's operand words and the link and
output FIFO entries do the same; the builder's tap line does not (see the
attempts). The partition went from 31 gates over 76.2% of its registers to
64 gates over 91.3%, its synthesized standard cells from 660,154 um2 to
649,146 (Liberty area), and the top's from 756,190 to 741,128.

**SRAM capture after reads** (power: sequential; SRAM lines). Each SRAM's
read data was captured on every cycle. It is now captured only on the cycle
after a read, behind a gate whose enable is the read issued one cycle
earlier. The partition's memories are read on 18% (banks) and 45%
(responses) of the cycles.

**Scan chains by clock gate** (area: hold). In release 1.1, 2,380 hold cells
(20,782 um2) were added to the partition, 1,530 of them on scan hops, and of
the padded hops all but a few ran between flops behind different clock gates,
whose branches of the tree differ in latency; hops within one branch needed
padding in under 2% of cases. The chains now take the flops of each clock
gate together, walked nearest first from the scan input or the end of the
previous group.

**Routed hold repair** (area: hold). The repair on extracted wires padded
every end that met hold by less than the margin: 1,146 cells in release 1.1
for 55 ends that failed. It now mends failing ends alone, and since its
extraction is nominal it aims hold 0.02 ns higher and adds 12% to the
capacitance of wires near the setup aim, as sign-off's slow corner does.

**Clock tree leaves** (area: clock tree; power: clock). At clusters of 60 um
and the libraries' slew a leaf buffer drove 4.2 registers on average. The
partition's tree clusters its leaves over up to 100 um at a slew aim of
120 ps. At 150 ps the port paths from dn_ready into u_output lost 0.2 ns of
setup.

**Shared SRAM ties** (area: ties). The router's repair gives every constant
pin of a macro a tie cell of its own, 826 in the partition. The self-test
data, mask and address inputs, which their port's enable shuts off, and the
write mask, which is all ones, share one tie per 8 pins within 50 um of one
edge. The ties are marked so that later repairs keep them.

**Frozen outlines.** Both floorplans sized their cores from the synthesized
area, so the first run with the new RTL shrank the partition to 1,748.64 x
1,028.16 um. The partition's core and the top's strip west of the partitions
are now fixed at the sizes frozen with the RTL.

**Top placement density.** With the new RTL the top's band ended 26 tracks
over the global router's adjusted capacity on 19 edges, between the matched
filter and u_resp0's read pins. Global placement at a density of 0.64 in
place of 0.68 leaves 10 tracks on 10 edges, as in release 1.1.

Results
-------

================================ ============ ============ ============
figure                           goal         release 1.1  release 1.2
================================ ============ ============ ============
partition cell area (um2)        823,000      859,253      826,294
partition placed utilization     63.0%        65.8%        64.5%
partition power (mW)             55.0         61.45        45.00
partition setup slack (ns)       0.40         +0.486       +0.511
partition hold slack (ns)        0            +0.088       +0.114
partition global-route overflow  -            156 edges,   3 edges, 3 tracks
                                              185 tracks
top power (mW)                   260.0        289.04       217.19
top placed utilization           62.0%        62.0%        60.5%
top setup slack (ns)             0.40         +0.869       +0.860
top hold slack (ns)              0            +0.122       +0.090
top global-route overflow        10 tracks    10 edges,    3 edges, 3 tracks
                                              10 tracks
================================ ============ ============ ============

Placed utilization is the floorplan check's, on the placed database; global
route overflow is the router's count of edges over its adjusted capacity
after the repair on global routes, both from the layout logs of base-1 and
clean-8.

Every goal is met but the partition's cell area, 826,294 um2 against
823,000 (0.4% over), which stands in ``tb/pending`` with the top's levels
check that it leaves open. The partition's placed utilization, 64.5%
against the specification's 63.0%, is missed for the same reason, inside
the floorplan check's allowance. Global routing of the partition dropped
from 156 edges and 185 tracks over the adjusted capacity to 3 and 3, as the
hold cells and the tree's leaves left the rows. The top's placed
utilization fell from 62.0% to 60.5% and its final cell area from
1,001,875 um2 to 971,887 um2. Hold stays met at both levels; at the top its
worst slack is +0.090 ns against +0.122 ns in release 1.1, and in the
partition +0.114 ns against +0.088 ns.

Attempts
--------

Each attempt was laid out with the scripts of its commit changed as stated,
from the partition's synthesized netlist of the new RTL unless it says
otherwise, and judged on the flow's extracted wires at the slow corner (the
final report, whose factors are sign-off's). Area is the final standard-cell
area.

The runs are named as in ``runs/index.rst``. Those marked 4 or 6 threads
were laid out at that thread count, which places cells differently from the
eight of make, by up to about 3,000 um2 of final area; area-6 on are at eight.

============ ====================================================== ============ ============ ======
run          change                                                 final area   setup        hold
                                                                    (um2)        (ns)         (ns)
============ ====================================================== ============ ============ ======
base-1       release 1.1's design and flow                          859,253      +0.55        +0.09
area-1       new RTL on release 1.1's flow, 4 threads; the core     859,111      +0.47        +0.09
             shrank with the synthesized area
area-2       outline frozen, chains keep each clock net's flops     842,649      +0.54        +0.12
             together (serpentine inside), 4 threads
area-3       leaf clusters up to 100 um, 4 threads                  841,551      +0.55        +0.13
area-4       gates on the decision's per-code registers, 4 threads  840,368      +0.52        +0.12
area-5       routed hold repair at 0.05 ns, 6 threads               833,231      +0.51        +0.09
area-6       chains walked nearest first, self-test ties shared,    827,216      +0.16        +0.10
             leaf slew 120 ps
area-7       the decision's products back on the free clock         824,173      +0.47        +0.11
area-8       per-ring storage, write-mask ties shared, routed       826,294      +0.56        +0.11
             repair with the corner allowance (commit 70b9051)
area-9       area-8 with a setup aim of 0.55 ns                     826,049      +0.51        +0.11
area-10      area-8 with 10% of the slew and load limits in hand    828,413      +0.55        +0.11
============ ====================================================== ============ ============ ======

The goal of 823,000 um2 was missed by three attempts of different kinds:

- structure (area-1 to area-4): the clock gates removed about 10,000 um2 of
  hold multiplexers from the synthesized netlist, but at release 1.1's flow
  the final area did not move (859,111 um2), since the new gated branches
  added 840 hold cells and 300 tree buffers. The code rings' selections
  cost about 5,300 um2 of synthesized area for 4.8 mW;
- the flow's own additions (area-5 to area-8): hold cells fell from 2,380 to
  533, ties from 1,808 to 1,101 and clock buffers from 2,012 to 1,848. What
  the flow adds after synthesis fell from 198,916 to 176,978 um2, of which
  114,670 um2 is the scan flops' own growth;
- the repairs' aims (area-9, area-10 and the trials below): a lower setup aim
  saved 245 um2, fewer limits in hand cost 2,119 um2,
  ``repair_timing -recover_power`` after the tree's repair saved nothing at
  the aim and 1,354 um2 at an aim of 0.3 ns, and synthesis at high effort
  saved 3,300 um2 of the synthesized netlist for 0.12 ns of its estimated
  slack (for area, 1,700 um2 for 0.14 ns). None of these was kept.

A second series on release 1.1's RTL, with the same kinds of flow changes,
ended at 834,755 um2. area-6 shows a hazard of the new gates: the decision
unit's product registers, behind a gate whose branch of the tree arrived
0.21 ns early, missed the aim by 0.44 ns at the end, so they stay on the
free clock. area-8 is the layout of release 1.2: clean-8 built the same
partition DEF byte for byte.

What limits the area is the register count. 7,900 scan flops of 63.5 um2
take 501,700 um2 of the partition's 826,294, and each needs a share of a
tie for its reset pin, of the scan enable's tree (1,330 buffers at the
kit's fanout limit of 8) and of the clock tree. Fewer registers would need
a change of the architecture, such as a smaller statistic queue or soft
decision sets, which this release did not attempt.

Other trials:

- Every constant SRAM pin sharing a tie, after placement alone: the router's
  repairs split the ties again at the clock tree and at timing repair (718
  ties each time), since unmarked ties at macro pins are kept one a pin.
- Leaf clusters with a bound of 0.15 or 0.30 ns on skew (at CTS, 4 threads):
  656 and 431 hold cells against 259, and 9,260 and 6,606 um2 more area.
- Leaf slew of 150 ps (a series on release 1.1's RTL): 2,600 um2 less, but
  the port paths from dn_ready lost 0.2 ns of setup.
- The builder's tap line behind a gate of its own (clean-7, commit 70b9051):
  the sign-off's gate-level simulation failed 12 of 20 runs, from the third
  of three random start states, and the RTL bench in Verilator with the same
  draw failed the first field after reset too. Reverting that one gate cured
  both (commit 5d3a0f4); the cause was not found.
- The top at a placement density of 0.68 (top-1): 26 tracks of global-route
  overflow on 19 edges in the band, against 10 on 10 at 0.64 (top-2).
