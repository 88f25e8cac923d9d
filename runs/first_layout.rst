First layout of both levels
===========================

Run ``layout-1`` took both levels from synthesis to GDS with the layout scripts
of commit f4108a9, on the netlists of the first synthesis (jd_stage 36,303
cells, jd_top 39,936). Timing is at the slow corner with the functional
constraints, in the flow's variant that leaves the test controls free.

================================ ======================= ===========================
figure                           jd_stage                jd_top
================================ ======================= ===========================
die                              1,782.24 x 1,005.48 um  3,614.40 x 2,778.30 um
utilization, floorplan / placed  63.0% / 66.3%           46.0% / 49.3%
placed WNS / TNS                 -0.20 / -4.23 ns        -12.70 / -35.94 ns
after the tree, setup / hold     +0.26 / +0.10 ns        -16.56 / +0.11 ns
router violations                0                       14
antenna violations after routing 0                       265 nets
extracted, setup / hold          +0.08 / +0.14 ns        -15.97 / +0.14 ns
================================ ======================= ===========================

The partition routed clean. At the top the large misses were all bounds on
scan_en and scan_mode in the flow's variant of the constraints, which reached
scan outputs that carry output delays (see the placed timing record). The
top's own core paths missed by 0.84 ns at placement and 0.23 ns after
extraction, in the matched filter's products. The 14 router violations are
spacing errors where top wires meet partition pins. Global routing still
overflowed by 797 tracks over the second SRAM stack, and no antenna diodes
were placed beside the partitions' pins.

Decisions taken from this run:

- A band of 600 um overflowed in global routing, so the band was made
  700 um tall. The top then stands at 46% against the specification's 62%,
  since the partitions and the aspect of 1.3:1 fix the die.
- Electrical repair after global routing added 71,519 buffers at the top,
  and is not run there.
- Wire values per micron are taken from the extraction of the routed
  partition. The technology LEF's values gave 0.6 times the extracted
  capacitance.

Not run: static IR drop, the fast corner, the sign-off command beyond the
early check of the placed partition.
