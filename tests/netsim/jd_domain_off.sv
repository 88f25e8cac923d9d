`timescale 1ns/1ps

module jd_domain_off;

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"smp_ready", "est_ready", "sym_valid", "sym_last", "sym_data", "pwr_off_ack",
                                        "ring_out_valid", "ring_out_data", "scan_out"};

  bit forced = 1'b0;
  realtime forced_since = -1.0;

  // every output of the switched stages
  task automatic force_switched_outputs();
    force jd_tb.dut.u_stage3.up_ready = 1'bx;
    force jd_tb.dut.u_stage3.dn_valid = 1'bx;
    force jd_tb.dut.u_stage3.dn_kind = 'x;
    force jd_tb.dut.u_stage3.dn_last = 1'bx;
    force jd_tb.dut.u_stage3.dn_data = 'x;
    force jd_tb.dut.u_stage3.tap_valid = 1'bx;
    force jd_tb.dut.u_stage3.tap_last = 1'bx;
    force jd_tb.dut.u_stage3.tap_data = 'x;
    force jd_tb.dut.u_stage3.ring_out_valid = 1'bx;
    force jd_tb.dut.u_stage3.ring_out_data = 'x;
    force jd_tb.dut.u_stage3.scan_out = 'x;
    force jd_tb.dut.u_stage4.up_ready = 1'bx;
    force jd_tb.dut.u_stage4.dn_valid = 1'bx;
    force jd_tb.dut.u_stage4.dn_kind = 'x;
    force jd_tb.dut.u_stage4.dn_last = 1'bx;
    force jd_tb.dut.u_stage4.dn_data = 'x;
    force jd_tb.dut.u_stage4.tap_valid = 1'bx;
    force jd_tb.dut.u_stage4.tap_last = 1'bx;
    force jd_tb.dut.u_stage4.tap_data = 'x;
    force jd_tb.dut.u_stage4.ring_out_valid = 1'bx;
    force jd_tb.dut.u_stage4.ring_out_data = 'x;
    force jd_tb.dut.u_stage4.scan_out = 'x;
  endtask

  task automatic release_switched_outputs();
    release jd_tb.dut.u_stage3.up_ready;
    release jd_tb.dut.u_stage3.dn_valid;
    release jd_tb.dut.u_stage3.dn_kind;
    release jd_tb.dut.u_stage3.dn_last;
    release jd_tb.dut.u_stage3.dn_data;
    release jd_tb.dut.u_stage3.tap_valid;
    release jd_tb.dut.u_stage3.tap_last;
    release jd_tb.dut.u_stage3.tap_data;
    release jd_tb.dut.u_stage3.ring_out_valid;
    release jd_tb.dut.u_stage3.ring_out_data;
    release jd_tb.dut.u_stage3.scan_out;
    release jd_tb.dut.u_stage4.up_ready;
    release jd_tb.dut.u_stage4.dn_valid;
    release jd_tb.dut.u_stage4.dn_kind;
    release jd_tb.dut.u_stage4.dn_last;
    release jd_tb.dut.u_stage4.dn_data;
    release jd_tb.dut.u_stage4.tap_valid;
    release jd_tb.dut.u_stage4.tap_last;
    release jd_tb.dut.u_stage4.tap_data;
    release jd_tb.dut.u_stage4.ring_out_valid;
    release jd_tb.dut.u_stage4.ring_out_data;
    release jd_tb.dut.u_stage4.scan_out;
  endtask

  // the rail may be cut only while pwr_off_ack is high
  always @(jd_tb.pwr_off_ack) begin
    if (jd_tb.pwr_off_ack === 1'b1 && !forced) begin
      force_switched_outputs();
      forced = 1'b1;
      if (forced_since < 0.0) forced_since = $realtime;
      $display("[%0.0f ns] outputs of u_stage3 and u_stage4 forced to X", $realtime);
    end else if (jd_tb.pwr_off_ack !== 1'b1 && forced) begin
      release_switched_outputs();
      forced = 1'b0;
      $display("[%0.0f ns] outputs of u_stage3 and u_stage4 released", $realtime);
    end
  end

  // A bad-input run opens one clamp, named by its cell in the final netlist:
  // the OR on stage 3's up_ready or the AND on scan_out[0].
  string open_clamp = "";

  initial begin
    if ($value$plusargs("open_clamp=%s", open_clamp)) begin
      wait (jd_tb.pwr_off_ack === 1'b1);
      $display("[%0.0f ns] clamp %s forced open", $realtime, open_clamp);
      case (open_clamp)
        "up_ready": force jd_tb.dut.\u_clamp_stage3_up_ready.u_cell .B = 1'b0;
        "scan_out": force jd_tb.dut.\g_clamp_stage4_scan_out[0].u_clamp_stage4_scan_out.u_cell .B = 1'b1;
        default: $fatal(1, "unknown clamp %s", open_clamp);
      endcase
    end
  end

  // every output of jd_top at every falling edge of clk once both resets have been released
  bit checking = 1'b0;
  longint checked_cycles = 0;
  longint unknown_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  bit was_known [OUTPUTS];
  longint leaks [OUTPUTS];
  longint ring_beats = 0;
  longint ring_beats_unknown = 0;

  initial begin
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      was_known[index] = 1'b0;
      leaks[index] = 0;
    end
    wait (jd_tb.rst_n === 1'b0 && jd_tb.ring_rst_n === 1'b0);
    wait (jd_tb.rst_n === 1'b1 && jd_tb.ring_rst_n === 1'b1);
    repeat (2) @(negedge jd_tb.clk);
    checking = 1'b1;
  end

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  always @(negedge jd_tb.clk) begin
    if (checking) begin
      bit ok [OUTPUTS];
      ok[0] = known(jd_tb.smp_ready);
      ok[1] = known(jd_tb.est_ready);
      ok[2] = known(jd_tb.sym_valid);
      ok[3] = known(jd_tb.sym_last);
      ok[4] = known(jd_tb.sym_data);
      ok[5] = known(jd_tb.pwr_off_ack);
      ok[6] = known(jd_tb.ring_out_valid);
      ok[7] = known(jd_tb.ring_out_data);
      ok[8] = known(jd_tb.scan_out);
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!ok[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("[%0.0f ns] %s is unknown%s", $realtime, NAMES[index], forced ? " with the switched stages forced to X" : "");
          end
          last_unknown[index] = $realtime;
          unknown_cycles[index]++;

          // known before and unknown now, under the force: a leak from the switched stages
          if (forced && was_known[index]) begin
            if (leaks[index] == 0) $display("[%0.0f ns] %s went unknown under the force", $realtime, NAMES[index]);
            leaks[index]++;
            if ($test$plusargs("stop_on_leak")) begin
              $error("DOMAIN-OFF FAIL: %s leaked X at %0.0f ns", NAMES[index], $realtime);
              $finish;
            end
          end
        end
        was_known[index] = ok[index];
      end
    end
  end

  // every ring beat that the bench reads
  always @(posedge jd_tb.ring_clk) begin
    if (checking && jd_tb.ring_rst_n === 1'b1 && jd_tb.ring_out_valid !== 1'b0) begin
      ring_beats++;
      if ($isunknown({jd_tb.ring_out_valid, jd_tb.ring_out_data})) ring_beats_unknown++;
    end
  end

  final begin
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles, from %0.0f to %0.0f ns, %0d times after being known under the force",
                 NAMES[index], unknown_cycles[index], checked_cycles, first_unknown[index], last_unknown[index], leaks[index]);
        failed++;
      end
    end
    $display("switched outputs forced to X from %0.0f ns; %0d ring beats read, %0d unknown", forced_since, ring_beats,
             ring_beats_unknown);
    if (forced_since < 0.0) $error("DOMAIN-OFF FAIL: pwr_off_ack never rose, so nothing was forced");
    else if (failed != 0 || ring_beats_unknown != 0 || checked_cycles == 0)
      $error("DOMAIN-OFF FAIL: %0d of %0d outputs of jd_top unknown, %0d cycles checked", failed, OUTPUTS, checked_cycles);
    else $display("DOMAIN-OFF PASS: %0d outputs of jd_top known in %0d cycles", OUTPUTS, checked_cycles);
  end

endmodule
