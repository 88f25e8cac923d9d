`timescale 1ns/1ps

module jd_ring_crossing_tb;

  localparam real CLK_NS = 8.0;
  localparam real RING_NS = 50.0;

  // the constraints bound each core-to-ring path at one clk period
  localparam real BOUND_NS = 8.0;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       pwr_off_req = 1'b0;
  logic       chain_empty = 1'b1;
  logic       stage2_valid = 1'b0;
  logic [7:0] stage2_data = 8'h00;

  logic       pwr_off_ack;
  logic       allow;
  logic       four_stage;
  logic       isolate;
  logic       core_release;
  logic       joined;
  logic       ring_joined;
  logic       ring_release;
  logic       stage3_valid;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // requests of the sequencer, and the same bits where the ring domain samples them
  logic [1:0] core_side;
  logic [1:0] ring_side = 2'b00;
  real        path_ns [2] = '{0.0, 0.0};

  int errors = 0;
  int checks = 0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #13.7;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  jd_top_power_seq u_power_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .chain_empty    (chain_empty),
    .allow          (allow),
    .four_stage     (four_stage),
    .isolate        (isolate),
    .core_release   (core_release),
    .attach_request (core_side[0]),
    .detach_request (core_side[1]),
    .ring_joined    (ring_joined),
    .ring_attached  (ring_release),
    .joined         (joined)
  );

  jd_top_ring_bypass u_ring_bypass (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .attach_request (ring_side[0]),
    .detach_request (ring_side[1]),
    .joined         (ring_joined),
    .ring_release   (ring_release),
    .stage2_valid   (stage2_valid),
    .stage2_data    (stage2_data),
    .stage4_valid   (1'b0),
    .stage4_data    (8'h00),
    .stage3_valid   (stage3_valid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // each path delays its own bit
  for (genvar b = 0; b < 2; b++) begin : path
    always @(core_side[b]) begin
      ring_side[b] <= #(path_ns[b]) core_side[b];
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // The ring must stay joined from the start of a window to its end. Both
  // outputs are watched at every change, not only at edges.
  bit keep_joined = 1'b0;

  always @(ring_joined or ring_release) begin
    if (keep_joined && (ring_joined !== 1'b1 || ring_release !== 1'b1)) begin
      fail($sformatf("[%0.1f ns] ring left the joined state: joined %b, release %b", $realtime, ring_joined,
                     ring_release));
    end
  end

  // stages 3 and 4 stay out of the ring from the rise of pwr_off_ack until pwr_off_req falls
  always @(ring_joined or ring_release or pwr_off_ack or pwr_off_req) begin
    if (pwr_off_ack === 1'b1 && pwr_off_req === 1'b1 && (ring_joined !== 1'b0 || ring_release !== 1'b0)) begin
      fail($sformatf("[%0.1f ns] stages 3 and 4 on the ring with pwr_off_ack high: joined %b, release %b",
                     $realtime, ring_joined, ring_release));
    end
  end

  task automatic wait_four_stage(input int limit_cycles, input string what);
    int cycles = 0;
    while (four_stage !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: four-stage mode not back within %0d cycles", what, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_acknowledge(input bit level, input int limit_cycles, input string what);
    int cycles = 0;
    while (pwr_off_ack !== level) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: pwr_off_ack not %b within %0d cycles", what, level, limit_cycles));
        return;
      end
    end
  endtask

  // asserted at any time, released just after a clk edge as the reset synchronizer does
  task automatic core_reset_at(input realtime when, input int hold_cycles);
    #(when - $realtime);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // A core reset with the ring idle and joined. One path is late by spread_ns,
  // and the reset falls so that a ring_clk edge lies between the two arrivals.
  task automatic core_reset_skewed(input int late, input real spread_ns);
    realtime edge_time;
    int errors_before = errors;
    path_ns[late] = spread_ns;
    path_ns[1 - late] = 0.0;
    @(posedge ring_clk);
    edge_time = $realtime + RING_NS;
    keep_joined = 1'b1;
    checks++;
    core_reset_at(edge_time - spread_ns / 2.0 - (spread_ns == 0.0 ? 10.0 : 0.0), 30);
    wait_four_stage(400, $sformatf("core reset, path %0d late by %0.1f ns", late, spread_ns));
    repeat (20) @(posedge ring_clk);
    keep_joined = 1'b0;
    if (ring_joined !== 1'b1) fail($sformatf("path %0d late by %0.1f ns: not joined after the core reset", late, spread_ns));
    $display("[%0.1f ns] core reset with path %0d late by %0.1f ns across a ring edge: %s", $realtime, late, spread_ns,
             errors == errors_before ? "ring stayed joined" : "ring left the joined state");
  endtask

  // a power-down and a power-up with the paths at the given delays
  task automatic power_cycle(input real first_ns, input real second_ns);
    path_ns[0] = first_ns;
    path_ns[1] = second_ns;
    checks++;
    @(posedge clk);
    pwr_off_req <= 1'b1;
    wait_acknowledge(1'b1, 200, "power-down");
    if (ring_joined !== 1'b0 || ring_release !== 1'b0) fail("pwr_off_ack rose with stages 3 and 4 on the ring");
    repeat (30) @(posedge ring_clk);
    @(posedge clk);
    pwr_off_req <= 1'b0;
    wait_acknowledge(1'b0, 400, "power-up");
    if (ring_joined !== 1'b1) fail("pwr_off_ack fell before stages 3 and 4 joined the ring");
    wait_four_stage(10, "power-up");
    $display("[%0.1f ns] power-down and power-up with paths of %0.1f and %0.1f ns", $realtime, first_ns, second_ns);
  endtask

  real spreads [4] = '{0.0, 0.2, 1.0, BOUND_NS};
  real delays [3] = '{0.0, BOUND_NS / 2.0, BOUND_NS};

  initial begin : run

    // both domains out of reset, power-up into four-stage mode
    #(RING_NS * 2.3);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_four_stage(400, "start");

    // core reset alone, every order and spread of the two arrivals
    for (int late = 0; late < 2; late++) begin
      foreach (spreads[s]) begin
        core_reset_skewed(late, spreads[s]);
      end
    end

    // power-down and power-up with every pair of path delays up to the bound
    foreach (delays[first]) begin
      foreach (delays[second]) begin
        power_cycle(delays[first], delays[second]);
      end
    end

    // core reset alone while stages 3 and 4 are off: they stay off the ring
    checks++;
    path_ns[0] = BOUND_NS;
    path_ns[1] = 0.0;
    @(posedge clk);
    pwr_off_req <= 1'b1;
    wait_acknowledge(1'b1, 200, "power-down before a core reset");
    core_reset_at($realtime + 3.0, 25);
    wait_acknowledge(1'b1, 200, "power-down after a core reset");
    repeat (30) @(posedge ring_clk);
    if (ring_release !== 1'b0 || ring_joined !== 1'b0) fail("a core reset with the stages off released them on the ring");
    $display("[%0.1f ns] core reset with stages 3 and 4 off: they stayed off the ring", $realtime);
    @(posedge clk);
    pwr_off_req <= 1'b0;
    wait_acknowledge(1'b0, 400, "power-up after a core reset");
    wait_four_stage(10, "power-up after a core reset");

    // ring reset alone in four-stage mode: the stages rejoin at the next gap
    checks++;
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    if (ring_joined !== 1'b1) fail("stages 3 and 4 did not rejoin after a ring reset alone");
    $display("[%0.1f ns] ring reset alone in four-stage mode: stages 3 and 4 rejoined", $realtime);

    if (errors == 0 && checks == 2 * 4 + 9 + 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin : watchdog
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
