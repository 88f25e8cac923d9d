`timescale 1ns/1ps

module jd_xsim_tb;

  localparam real CLK_PERIOD_NS = 8.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RUN_RING_CYCLES = 400;
  localparam int LEAK_CYCLE = 100;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        pwr_off_req = 1'b0;
  wire         smp_ready;
  wire         est_ready;
  wire         sym_valid;
  wire         sym_last;
  wire  [63:0] sym_data;
  wire         pwr_off_ack;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [3:0]  scan_out;

  jd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_last       (1'b0),
    .smp_data       (48'd0),
    .est_valid      (1'b0),
    .est_ready      (est_ready),
    .est_last       (1'b0),
    .est_data       (32'd0),
    .sym_valid      (sym_valid),
    .sym_ready      (1'b1),
    .sym_last       (sym_last),
    .sym_data       (sym_data),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // clocks
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // control outputs, checked at every falling edge of clk
  localparam int SIGNALS = 10;
  localparam string NAMES [SIGNALS] = '{"smp_ready", "est_ready", "sym_valid", "sym_last", "pwr_off_ack", "ring_out_valid",
                                        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

  bit checking = 1'b0;
  longint checked_cycles = 0;
  longint unknown_cycles [SIGNALS];
  realtime first_unknown [SIGNALS];

  function automatic logic [SIGNALS-1:0] controls();
    return {scan_out[3], scan_out[2], scan_out[1], scan_out[0], ring_out_valid, pwr_off_ack, sym_last, sym_valid, est_ready, smp_ready};
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      logic [SIGNALS-1:0] value;
      value = controls();
      checked_cycles++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("[%0.1f ns] %s is %b", $realtime, NAMES[index], value[index]);
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  initial begin
    int failed;
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    void'($value$plusargs("pwr_off_req=%b", pwr_off_req));
    $display("pwr_off_req %b, scan_mode 0, every other input idle", pwr_off_req);

    // both resets leave X at 2 ns, so that every asynchronous clear sees an edge
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (18) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;

    // A bad-input run forces X onto stage 1's ring output, which stage 2 and
    // the ring bypass carry to ring_out_valid.
    fork
      if ($test$plusargs("leak_x")) begin
        repeat (LEAK_CYCLE) @(posedge clk);
        $display("[%0.1f ns] forcing u_stage1.ring_out_valid to X", $realtime);
        force dut.u_stage1.ring_out_valid = 1'bx;
      end
    join_none

    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles, first at %0.1f ns", NAMES[index], unknown_cycles[index], checked_cycles,
                 first_unknown[index]);
        failed++;
      end
    end
    $display("pwr_off_ack %b, ring_out_valid %b, scan_out %b at the end", pwr_off_ack, ring_out_valid, scan_out);

    // the sequencer must have left reset and followed the request
    if (pwr_off_ack !== pwr_off_req) begin
      $error("XSIM FAIL: pwr_off_ack did not follow pwr_off_req after reset");
      $finish;
    end
    if (failed != 0) begin
      $error("XSIM FAIL: %0d of %0d control outputs unknown after reset, %0d cycles checked", failed, SIGNALS, checked_cycles);
      $finish;
    end
    $display("XSIM PASS: %0d control outputs known in %0d cycles", SIGNALS, checked_cycles);
    $finish;
  end

endmodule
