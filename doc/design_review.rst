Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked through a concrete case, and the plan and this specification carry the
fix. A second review of the plan added the findings R1 to R6. The last column
names the testbench run (``+test=NAME``), the assertion or the run that shows
the case, and says where that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - Each field's stream carried the next field's responses, so stage 2 overwrote the half it still read for field 0, and field 0 never got any.
     - A field's stream opens with its own header, responses and gains. The half of its parity last served the field two before, and a header waits until that half is free.
     - assertion on response-half writes in the stage RTL; every field of ``single`` and ``workload`` against the model
   * - DR2
     - serious
     - A decoder that held sym_ready low for 6,500 cycles let field f+2 overwrite field f in the output buffer.
     - Admission takes one of two output credits, returned with sym_last. The tap carries a last flag.
     - ``stall``
   * - DR3
     - serious
     - The ring bypass switched after the core clamp closed, so frames inside stages 3 and 4 came back as zeros, and the ring clamp was driven from a core register.
     - The ring domain bypasses first, at a gap, and reports it through a synchronizer. Isolation and reset follow. The ring clamps use the ring domain's own state.
     - ``power``, every ring frame checked whole
   * - DR4
     - serious
     - Power-up released stage 3 in mid-field, and one bypass select could not deliver fields of both modes.
     - A field's mode is fixed at admission, and a mode change drains the chain first.
     - ``power``, each field against the model in its mode
   * - DR5
     - serious
     - Weights were loaded at each stage's own field boundary, so one field mixed old and new weights.
     - Every setting that shapes a field is copied once and travels in the field's header.
     - ``weights``
   * - DR6
     - serious
     - A toggle handoff of the settings missed a change after an even number of writes and a reset.
     - The core requests a snapshot with a synchronized request and acknowledge and loads the held copy.
     - ``resets``, ``core_reset``
   * - DR7
     - serious
     - A core reset alone cleared the sequencer, reopened clamps with the rail cut and dropped pwr_off_ack.
     - The sequencer leaves reset isolated, and completes the bypass before raising pwr_off_ack (see R3).
     - ``core_reset``; the domain-off four-state run on the final netlist, which passes (runs/signoff_runs.rst, own-8)
   * - DR8
     - serious
     - The central channel had to carry both stage links, about 190 signals on 133 tracks.
     - ``up_`` pins on the partition's south edge and ``dn_`` pins on its north edge, so those links cross the row channel.
     - floorplan check of pin edges; the top's global route, which is not free of overflow: on layout-14 it ends with 10 tracks over the router's reduced capacity on 10 gcell edges, each with free tracks, at TopMetal1 strap columns in the band, where the straps' via stacks to the Metal1 rails take about four horizontal tracks per gcell, and across the central channel at the partitions' side pins, where the channel's strap pair takes ten vertical tracks in each middle gcell column (52 tracks on 24 edges on layout-13, most at the channel's foot; runs/signoff_runs.rst, layout-14). A listed miss.
   * - DR9
     - serious
     - The band's west half could not hold five macros.
     - The band's seven macros stand side by side in tiers, with the output SRAMs stacked at the east end, so every pin channel opens onto the band's logic, and the hub under the central channel stays free.
     - floorplan check of keep-outs, the hub and the band's utilization (61.4% at the floorplan, runs/top_utilization.rst)
   * - DR10
     - serious
     - At 2 lanes a field took 11,876 cycles, more than nine carriers allow, and the limit was looser than twelve carriers need.
     - The limit is 8,680. At 4 lanes a field takes 5,888 cycles. The overlap of a field's last pass with the next field's first is not built, so LANES = 2 is not offered.
     - ``workload``, FIGURE field_interval_cycles
   * - DR11
     - minor
     - Shifting through the isolation and reset-hold registers reset stages 3 and 4 in mid-shift.
     - scan_mode forces isolation off and releases those resets.
     - scan flush of every chain through all four stages (runs/netsim.rst)
   * - DR12
     - minor
     - SRAM hold was quoted as 0.85 ns, and the kit's slow Liberty gives up to 1.38 ns.
     - The budget uses the kit's figures, about 3,500 hold cells.
     - hold slack at both corners at sign-off: +0.088 ns in the partition (sof-stage-11) and +0.122 ns at the top (sof-top-19), both at the fast corner
   * - DR13
     - minor
     - The partition had a longer tap budget in func2 than in func4, though both taps run the same distance.
     - One tap budget in every functional mode.
     - one functional SDC of the partition for func4 and func2
   * - R1
     - serious
     - The response shift reached neither the stages nor the decoder, so a field 2% stronger was regenerated by half and reported with half the confidence.
     - The shift travels in the header. Regeneration and the statistics use it, so z has one scale, and the soft symbols are scaled back by the square of the response scale.
     - response-shift case in ``single`` (field B's symbols 1.037 times field A's)
   * - R2
     - serious
     - Responses were built before the settings snapshot, so field 0 used the reset codes.
     - The snapshot is taken when the estimate header is accepted and travels with the field.
     - ``weights`` (codes written before field 0, then changed between fields)
   * - R3
     - serious
     - A core reset during power-down left the ring running through stages that the controller then cut.
     - After a core reset with pwr_off_req high, the sequencer completes the bypass before raising pwr_off_ack. The ring resets of stages 3 and 4 follow the ring domain's state.
     - ``core_reset``
   * - R4
     - serious
     - A ring reset alone lost the bypass state.
     - The ring state resets to bypassed with clamps active, and the core's attach request stays high while the stages are up, so powered stages rejoin at the next gap.
     - ``resets``
   * - R5
     - serious
     - After a core reset, samples could pair with the next field's estimates for good.
     - Both sources must restart at the first word of the same field, a rule of the integration notes.
     - ``core_reset`` (estimates one field ahead)
   * - R6
     - serious
     - Identical stages had no number, so bypassing two shifted ring addresses.
     - jd_stage has a static stage_id input. Ring nodes answer absolute addresses, so frames to bypassed stages return unanswered.
     - ``two_stage``, ring addressing
   * - D1
     - serious
     - Under the start rule as written, a stage formed the soft decisions of window p+1 during pass p from the statistic rows of its bank, which could still hold an older window's statistics while the stage before was still sending window p+1.
     - The start rule and the stage internals now say what the RTL does: decisions of a window are formed only once the link input has written its statistics, and pass p waits for the decisions of window p.
     - checker in every RTL run of the testbench (``jd_statistic_order_check``): every soft-decision read finds its own field's and window's statistic written by the link input; no read failed in the 12 runs
   * - D2
     - serious
     - pwr_off_ack stays high during power-up after stages 3 and 4 are released. A controller that raised pwr_off_req again before pwr_off_ack fell would see both high and could cut a live rail.
     - The handshake is four-phase: pwr_off_req rises only while pwr_off_ack is low and falls only while it is high. The port table gives pwr_off_ack's real meaning.
     - ``power_rearm`` (request raised again the cycle after pwr_off_ack falls, every field against the model); assertion that stages 3 and 4 are isolated, in core reset and bypassed whenever both signals are high; the testbench's controller asserts the four-phase rule
   * - D3
     - minor
     - Pass 22 has no window whose statistics it could wait for, so the start rule read literally never starts it.
     - Pass 22 waits for pass 21 alone.
     - every testbench run ends its fields
   * - D4
     - minor
     - Stage 4's dn_ready was not specified. Held low, it would stop stage 4 and its tap.
     - Stage 4's dn_ready is tied high in the top.
     - ``workload``, ``single``
   * - D5
     - minor
     - The stated latency of one field time plus about four passes a stage does not follow from the lag.
     - The latency is not a specified figure. Throughput and order are.
     - none needed
   * - D6
     - minor
     - Without the overlap of a field's last and first passes, LANES = 2 no longer carries nine carriers (23 x 512 cycles against 11,574).
     - Recorded as a departure. The block is built with LANES = 4, which meets twelve carriers without the overlap (5,888 cycles against 8,680).
     - ``workload``, FIGURE field_interval_cycles
   * - D7
     - minor
     - A short core reset during the settings snapshot handshake was not specified, so a field could take an older snapshot.
     - A core reset ends the handshake, and the next field's snapshot is requested afresh.
     - ``snapshot_reset`` (5-cycle core resets at four points of the handshake, a weight written after each, the next field against the model)
   * - D8
     - minor
     - After a core reset with pwr_off_req high, it was not stated that the ring resets of stages 3 and 4 are held.
     - The ring domain holds them whenever the stages are bypassed (already so in the RTL), now stated.
     - ``core_reset``, ``power_rearm``
   * - D9
     - minor
     - The first clk edge that may carry a transfer after rst_n was not given, nor what a core reset does to a field being sent to the decoder.
     - Both are stated: no transfer before the third rising edge after the reset rises, and a field cut by a core reset ends without sym_last and is dropped by the decoder.
     - ``core_reset``

The rows D1 to D9 come from a review of two departures from the plan: the
overlap of a field's last and first passes is not built (DR10), and a stage
starts pass p once the stage before has finished its pass p+1, where the plan
had a lag of about 2.5 passes. The reviewer had no part in the design and got only the
requirements and this specification. The cases worked were the field
interval in every mode and across a mode change with its drain, the residual
banks and response halves under the lag for fields f, f+1 and f+2, a stall of
sym_ready over several field times, and a core reset in mid-field. All but
the findings above were found sound, the field interval within 8,680 cycles
in both modes among them (5,888 measured by ``workload``). No
RTL change followed: the two serious cases are covered by a checker and an
assertion that passed in every testbench run, and the specification now
states the rules that the RTL already kept.

The reviewers also checked and found sound the five-cycle residual update, the
two residual banks and response halves under the stage lag, the SRAM read
paths (7.63 ns worst case with derate and uncertainty against 8.0 ns), the
port budgets with flops at the pins, the pin counts on every edge, the die at
1.30:1, the split of the IR-drop limit and the tap counts.
