`timescale 1ns/1ps

module jd_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.0;
  localparam int STREAM_BITS = 70;

  // a run of three ones never occurs in 0011, so it marks the start of the stream
  localparam logic [5:0] MARKER = 6'b111010;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

`ifdef SHIFT_TOP
  jd_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_ready      (),
    .smp_last       (1'b0),
    .smp_data       (48'd0),
    .est_valid      (1'b0),
    .est_ready      (),
    .est_last       (1'b0),
    .est_data       (32'd0),
    .sym_valid      (),
    .sym_ready      (1'b0),
    .sym_last       (),
    .sym_data       (),
    .pwr_off_req    (1'b0),
    .pwr_off_ack    (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  jd_stage dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .stage_id       (3'd1),
    .up_valid       (1'b0),
    .up_ready       (),
    .up_kind        (2'd0),
    .up_last        (1'b0),
    .up_data        (64'd0),
    .dn_valid       (),
    .dn_ready       (1'b0),
    .dn_kind        (),
    .dn_last        (),
    .dn_data        (),
    .tap_valid      (),
    .tap_last       (),
    .tap_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  function automatic logic stream_bit(int index);
    if (index < $bits(MARKER)) return MARKER[$bits(MARKER) - 1 - index];
    return ((index - $bits(MARKER)) % 4) >= 2;
  endfunction

  int expected [CHAINS];
  int found [CHAINS];
  int errors = 0;

  // Each chain is driven and strobed at the falling edge of its own clock, so
  // the bit seen at falling edge k left scan_in at falling edge k - length.
  task automatic shift_chain(input int chain);
    logic seen [$];
    int cycles;
    int mismatches;
    int first_mismatch;
    cycles = expected[chain] + STREAM_BITS;
    found[chain] = -1;
    for (int k = 0; k < cycles; k++) begin
      if (chain == 3) @(negedge ring_clk);
      else @(negedge clk);
      seen.push_back(scan_out[chain]);
      scan_in[chain] = k < STREAM_BITS ? stream_bit(k) : 1'b0;
      if (found[chain] < 0 && k >= 2 && seen[k] === 1'b1 && seen[k - 1] === 1'b1 && seen[k - 2] === 1'b1) found[chain] = k - 2;
    end

    if (found[chain] < 0) begin
      $display("chain %0d: the marker never came out in %0d cycles (last bit %b)", chain, cycles, seen[cycles - 1]);
      errors++;
      return;
    end
    mismatches = 0;
    first_mismatch = -1;
    for (int k = found[chain]; k < found[chain] + STREAM_BITS && k < cycles; k++) begin
      if (seen[k] !== stream_bit(k - found[chain])) begin
        if (first_mismatch < 0) first_mismatch = k - found[chain];
        mismatches++;
      end
    end
    if (found[chain] != expected[chain]) begin
      $display("chain %0d: length %0d, expected %0d", chain, found[chain], expected[chain]);
      errors++;
    end else if (mismatches != 0) begin
      $display("chain %0d: length %0d as expected, but %0d of %0d bits differ from bit %0d on", chain, found[chain], mismatches,
               STREAM_BITS, first_mismatch);
      errors++;
    end else begin
      $display("chain %0d: length %0d as expected, %0d bits unchanged", chain, found[chain], STREAM_BITS);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("no +length%0d given", chain);
        $fatal(1);
      end
    end
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
    join
    if (errors != 0) begin
      $error("SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $finish;
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
