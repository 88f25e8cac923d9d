Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked through a concrete case, and the plan and this specification carry the
fix. A second review of the plan added the findings R1 to R6. The column
"covered by" names the testbench run (``+test=NAME``), assertion or sign-off
run that shows the case. A finding whose cover has not run yet says so.

=====  ========  ===========================================================  ==========================================================  ==============================================
id     severity  failing case                                                 fix                                                         covered by
=====  ========  ===========================================================  ==========================================================  ==============================================
DR1    serious   Each field's stream carried the next field's responses, so   A field's stream opens with its own header, responses and   RTL assertion on response-half writes;
                 stage 2 overwrote the half it still read for field 0, and    gains. The half of its parity last served the field two     single and workload runs
                 field 0 never got any.                                       before, and a header waits until that half is free.
DR2    serious   A decoder that held sym_ready low for 6,500 cycles let       Admission takes one of two output credits, returned on      decoder stall run
                 field f+2 overwrite field f in the output buffer.            sym_last. The tap carries a last flag.
DR3    serious   The ring bypass switched after the core clamp closed, so     The ring domain bypasses first, at a gap, and reports it    power run, ring frames checked whole
                 frames inside stages 3 and 4 came back as zeros, and the     through a synchronizer. Isolation and reset follow. The
                 ring clamp was driven from a core register.                  ring clamps use the ring domain's own state.
DR4    serious   Power-up released stage 3 in mid-field, and one bypass       A field's mode is fixed at admission, and a mode change     power run, each field against the model
                 select could not deliver fields of both modes.               drains the chain first.
DR5    serious   Weights were loaded at each stage's own field boundary, so   Every setting that shapes a field is copied once and        weights run
                 one field mixed old and new weights.                         travels in the field's header.
DR6    serious   A toggle handoff of the settings missed a change after an    The core requests a snapshot with a synchronized request    ring reset run, core reset run
                 even number of writes and a reset.                           and acknowledge and loads the held copy.
DR7    serious   A core reset alone cleared the sequencer, reopened clamps    The sequencer leaves reset isolated, and completes the      core reset run; four-state simulation with
                 with the rail cut and dropped pwr_off_ack.                   bypass before raising pwr_off_ack (see R3).                 the switched stages unknown (not run yet)
DR8    serious   The central channel had to carry both stage links, about     up_ pins on the partition's south edge and dn_ pins on its  top global route with no overflow (not run
                 190 signals on 133 tracks.                                   north edge, so those links cross the row channel.           yet); floorplan check of pin edges
DR9    serious   The band's west half could not hold five macros.             The band's seven macros stand in three stacks, and the      top placement and the floorplan check of
                                                                              hub under the central channel stays free.                   utilization
DR10   serious   At 2 lanes a field took 11,876 cycles, more than nine        The limit is 8,680. At 4 lanes a field takes about 6,000    workload run, FIGURE field_interval_cycles
                 carriers allow, and the limit was looser than twelve         cycles. The overlap of a field's last pass with the next
                 carriers need.                                               field's first is not built, so LANES = 2 is not offered.
DR11   minor     Shifting through the isolation and reset-hold registers      scan_mode forces isolation off and releases those resets.   shift simulation through every chain (not
                 reset stages 3 and 4 in mid-shift.                                                                                       run yet)
DR12   minor     SRAM hold was quoted as 0.85 ns; the kit's slow Liberty      The budget uses the kit's figures, about 3,500 hold cells.  hold slack at both corners at sign-off (not
                 gives up to 1.38 ns.                                                                                                     run yet)
DR13   minor     The partition had a longer tap budget in func2 than in       One tap budget in every functional mode.                    partition constraints, one functional SDC
                 func4, though both taps run 870 um.
R1     serious   The response shift reached neither the stages nor the       The shift travels in the header. Regeneration and the       shift case in the saturation run
                 decoder, so a field 2% stronger was regenerated by half      statistics use it, so z has one scale, and the soft
                 and reported with half the confidence.                       symbols are scaled back by four to the shift's power.
R2     serious   Responses were built before the settings snapshot, so       The snapshot is taken when the estimate header is            weights run (codes written before field 0)
                 field 0 used the reset codes.                                accepted and travels with the field.
R3     serious   A core reset during power-down left the ring running         After a core reset with pwr_off_req high, the sequencer     core reset run
                 through stages that the controller then cut.                 completes the bypass before raising pwr_off_ack. The ring
                                                                              resets of stages 3 and 4 follow the ring domain's state.
R4     serious   A ring reset alone lost the bypass state.                    The ring state resets to bypassed with clamps active, and   ring reset run
                                                                              the core's join request is a level, so powered stages
                                                                              rejoin at the next gap.
R5     serious   After a core reset, samples could pair with the next         Both sources must restart at the first word of the same    core reset run (estimates one field ahead)
                 field's estimates for good.                                  field, an integration rule agreed with both neighbours.
R6     serious   Identical stages had no number, so bypassing two shifted     jd_stage has a static stage_id input. Ring nodes answer     two-stage run, ring addressing
                 ring addresses.                                              absolute addresses, so bypassed stages' frames return
                                                                              unanswered.
=====  ========  ===========================================================  ==========================================================  ==============================================

The reviewers also checked and found sound the five-cycle residual update, the
two residual banks and response halves under the stage lag, the SRAM read
paths (7.63 ns worst case with derate and uncertainty against 8.0 ns), the
port budgets with flops at the pins, the pin counts on every edge, the die at
1.30:1, the split of the IR-drop limit and the tap counts.
