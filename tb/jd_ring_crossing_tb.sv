`timescale 1ns/1ps

module jd_ring_crossing_tb;

  localparam real CLK_NS = 8.0;
  localparam real RING_NS = 50.0;
  localparam real RING_START_NS = 13.7;

  // the constraints bound each core-to-ring path at one clk period
  localparam real BOUND_NS = 8.0;

  // The end of a power-down after its drain, as the integration notes give it
  // with an idle ring (6 clk and 3 ring_clk cycles before the gap, 1 ring_clk
  // and 4 clk cycles after it), and one more cycle of the receiving clock for
  // each of the two crossings.
  localparam real POWER_DOWN_NS = 11.0 * CLK_NS + 5.0 * RING_NS;

  // sweep sizes
  localparam int DRAIN_OFFSETS = 101;
  localparam int DRAIN_STEP_NS = 4;
  localparam int POWER_UP_OFFSETS = 101;
  localparam int POWER_UP_STEP_NS = 2;
  localparam int TOP_WIDTHS = 4;
  localparam int SNAPSHOT_OFFSETS = 91;
  localparam int STATUS_OFFSETS = 79;
  localparam int STAGE_WIDTHS = 3;
  localparam int STAGE_OFFSETS = 92;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       pwr_off_req = 1'b0;
  logic       chain_empty = 1'b1;
  logic       stage2_valid = 1'b0;
  logic [7:0] stage2_data = 8'h00;

  logic       core_rst_n;
  logic       pwr_off_ack;
  logic       allow;
  logic       four_stage;
  logic       isolate;
  logic       core_release;
  logic       joined;
  logic       ring_joined;
  logic       ring_release;
  logic       ring_bypassed;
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
    #(RING_START_NS);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The sequencer is reset through the top's synchronizer, so a reset pulse
  // placed anywhere in a clk cycle is released at a clk edge as in jd_top.
  jd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  jd_top_power_seq u_power_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .ring_bypassed  (ring_bypassed),
    .joined         (joined)
  );

  jd_top_ring_bypass u_ring_bypass (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .attach_request (ring_side[0]),
    .detach_request (ring_side[1]),
    .joined         (ring_joined),
    .ring_release   (ring_release),
    .bypassed       (ring_bypassed),
    .stage2_valid   (stage2_valid),
    .stage2_data    (stage2_data),
    .stage4_valid   (1'b0),
    .stage4_data    (8'h00),
    .stage3_valid   (stage3_valid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Each path delays its own bit. Every change is carried by a process of its
  // own and stored by =, because the simulator can misorder a level block
  // that stores by <= in a design with table cells.
  for (genvar b = 0; b < 2; b++) begin : path
    always @(core_side[b]) begin
      fork
        automatic logic level = core_side[b];
        automatic real delay_ns = path_ns[b];
        begin
          #(delay_ns);
          ring_side[b] = level;
        end
      join_none
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic real longer(real a, real b);
    return a > b ? a : b;
  endfunction

  // ring_clk edges of one phase to clk, which repeats every 200 ns
  task automatic align_ring();
    do begin
      @(posedge ring_clk);
    end while ($rtoi(($realtime - RING_START_NS) / RING_NS + 0.5) % 4 != 0);
  endtask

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

  // longest time of ring_release high with pwr_off_req and pwr_off_ack high
  bit      exposed = 1'b0;
  realtime exposed_since;
  real     exposure_ns = 0.0;

  always @(ring_release or pwr_off_ack or pwr_off_req) begin
    if (!exposed && ring_release === 1'b1 && pwr_off_ack === 1'b1 && pwr_off_req === 1'b1) begin
      exposed = 1'b1;
      exposed_since = $realtime;
    end else if (exposed && !(ring_release === 1'b1 && pwr_off_ack === 1'b1 && pwr_off_req === 1'b1)) begin
      exposed = 1'b0;
      exposure_ns = longer(exposure_ns, $realtime - exposed_since);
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

  // asserted at any time and released just after a clk edge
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

  // the power-up that ends every sweep case: the stages must rejoin
  task automatic power_up(input string what);
    @(posedge clk);
    pwr_off_req <= 1'b0;
    wait_acknowledge(1'b0, 400, what);
    if (ring_joined !== 1'b1) fail($sformatf("%s: pwr_off_ack fell before stages 3 and 4 joined the ring", what));
    wait_four_stage(10, what);
  endtask

  // sweep A
  int  drain_failed = 0;
  real drain_exposure_ns = 0.0;
  real drain_acknowledge_ns = 0.0;

  // A power-down waits in its drain with the attach request high while the
  // ring is reset alone, and the drain ends offset_ns after ring_rst_n rises.
  task automatic drain_after_ring_reset(input int offset_ns);
    string   what = $sformatf("sweep A, drain end %0d ns after the ring reset", offset_ns);
    realtime drained_at;
    realtime deadline;
    int      errors_before = errors;
    checks++;
    exposure_ns = 0.0;
    path_ns[0] = 0.0;
    path_ns[1] = 0.0;
    wait_four_stage(400, what);

    @(posedge clk);
    chain_empty <= 1'b0;
    pwr_off_req <= 1'b1;
    repeat (4) @(posedge clk);

    align_ring();
    #3.0;
    if (core_side[0] !== 1'b1 || pwr_off_ack !== 1'b0) fail($sformatf("%s: the sequencer was not in its drain", what));
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    #(offset_ns);
    chain_empty = 1'b1;

    drained_at = $realtime;
    deadline = drained_at + POWER_DOWN_NS;
    while (pwr_off_ack !== 1'b1 && $realtime < deadline) begin
      @(pwr_off_ack or posedge clk);
    end
    if (pwr_off_ack !== 1'b1) begin
      fail($sformatf("%s: pwr_off_ack not high within %0.1f ns of the drain's end", what, POWER_DOWN_NS));
      wait_acknowledge(1'b1, 400, what);
    end else begin
      drain_acknowledge_ns = longer(drain_acknowledge_ns, $realtime - drained_at);
    end

    repeat (12) @(posedge ring_clk);
    power_up(what);

    drain_exposure_ns = longer(drain_exposure_ns, exposure_ns);
    if (errors != errors_before) begin
      drain_failed++;
      $display("[%0.1f ns] %s: FAIL, ring_release high for %0.1f ns with pwr_off_req and pwr_off_ack high", $realtime,
               what, exposure_ns);
    end
  endtask

  // sweep B
  int  power_up_failed = 0;
  real power_up_exposure_ns = 0.0;

  // A core reset of 4 ns placed offset_ns after the attach request of a
  // power-up rises. The controller raises pwr_off_req again at the release,
  // since pwr_off_ack is then low.
  task automatic core_reset_in_power_up(input int offset_ns);
    string what = $sformatf("sweep B, core reset %0d ns after the attach request", offset_ns);
    int    errors_before = errors;
    int    cycles = 0;
    checks++;
    exposure_ns = 0.0;
    path_ns[0] = 0.0;
    path_ns[1] = 0.0;
    wait_four_stage(400, what);

    @(posedge clk);
    pwr_off_req <= 1'b1;
    wait_acknowledge(1'b1, 200, what);
    repeat (6) @(posedge ring_clk);
    align_ring();
    @(posedge clk);
    pwr_off_req <= 1'b0;
    while (core_side[0] !== 1'b1 && cycles < 100) begin
      @(core_side[0] or posedge clk);
      cycles++;
    end
    if (core_side[0] !== 1'b1) fail($sformatf("%s: no attach request in the power-up", what));

    #(offset_ns);
    if (pwr_off_ack !== 1'b1) fail($sformatf("%s: the power-up had ended", what));
    rst_n = 1'b0;
    #4.0;
    if (pwr_off_ack !== 1'b0) fail($sformatf("%s: pwr_off_ack stayed high in the reset", what));
    rst_n = 1'b1;
    pwr_off_req = 1'b1;

    wait_acknowledge(1'b1, 200, what);
    repeat (12) @(posedge ring_clk);
    power_up(what);

    power_up_exposure_ns = longer(power_up_exposure_ns, exposure_ns);
    if (errors != errors_before) begin
      power_up_failed++;
      $display("[%0.1f ns] %s: FAIL, ring_release high for %0.1f ns with pwr_off_req and pwr_off_ack high", $realtime,
               what, exposure_ns);
    end
  endtask

  // top handshakes: the settings snapshot and the status copy of jd_top
  logic         node_rst_n = 1'b0;
  logic         node_ring_rst_n = 1'b0;
  logic         node_core_rst_n;
  logic         node_in_valid = 1'b0;
  logic [7:0]   node_in_data = 8'h00;
  logic         node_valid;
  logic [7:0]   node_data;
  logic         core_released;
  logic         snapshot_start = 1'b0;
  logic         snapshot_idle;
  logic         snapshot_loaded;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [543:0] snapshot_hold;
  logic [543:0] settings;
  logic         field_sent = 1'b0;
  logic         status_request;
  logic         status_acknowledge;
  logic [20:0]  status_hold;

  jd_reset_sync u_node_reset_sync (
    .clk        (clk),
    .rst_n      (node_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (node_core_rst_n)
  );

  jd_top_snapshot u_snapshot (
    .clk                (clk),
    .rst_n              (node_core_rst_n),
    .scan_en            (1'b0),
    .start              (snapshot_start),
    .idle               (snapshot_idle),
    .loaded             (snapshot_loaded),
    .request            (snapshot_request),
    .ring_acknowledge   (snapshot_acknowledge),
    .ring_core_released (core_released),
    .hold_data          (snapshot_hold),
    .settings           (settings)
  );

  jd_top_status u_status (
    .clk                    (clk),
    .rst_n                  (node_core_rst_n),
    .field_sent             (field_sent),
    .admit_two_stage        (1'b0),
    .pwr_off_ack            (1'b0),
    .joined                 (1'b1),
    .four_stage             (1'b1),
    .sample_framing_error   (1'b0),
    .estimate_framing_error (1'b0),
    .request                (status_request),
    .ring_acknowledge       (status_acknowledge),
    .ring_core_released     (core_released),
    .hold                   (status_hold)
  );

  jd_top_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (node_ring_rst_n),
    .core_rst_n           (node_rst_n),
    .scan_en              (1'b0),
    .ring_in_valid        (node_in_valid),
    .ring_in_data         (node_in_data),
    .node_valid           (node_valid),
    .node_data            (node_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_hold        (snapshot_hold),
    .core_released        (core_released),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_hold          (status_hold)
  );

  // stage handshake: the status copy of jd_stage, wired as in jd_stage
  logic        stage_rst_n = 1'b0;
  logic        stage_ring_rst_n = 1'b0;
  logic        stage_core_reset_n;
  logic        stage_ring_reset_n;
  logic        field_completed = 1'b0;
  logic        saturated = 1'b0;
  logic        stage_request;
  logic        stage_acknowledge;
  logic [15:0] stage_snapshot;
  logic        stage_ring_released;
  logic        stage_out_valid;
  logic [7:0]  stage_out_data;

  jd_reset_sync u_stage_core_reset (
    .clk        (clk),
    .rst_n      (stage_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (stage_core_reset_n)
  );

  jd_reset_sync u_stage_ring_reset (
    .clk        (ring_clk),
    .rst_n      (stage_ring_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (stage_ring_reset_n)
  );

  jd_stage_status u_stage_status (
    .clk                  (clk),
    .reset_n              (stage_core_reset_n),
    .ring_reset_n         (stage_ring_reset_n),
    .field_completed      (field_completed),
    .saturated            (saturated),
    .snapshot_request     (stage_request),
    .snapshot_acknowledge (stage_acknowledge),
    .ring_released        (stage_ring_released),
    .snapshot             (stage_snapshot)
  );

  jd_stage_ring u_stage_ring (
    .ring_clk             (ring_clk),
    .reset_n              (stage_ring_reset_n),
    .stage_id             (3'd3),
    .ring_in_valid        (1'b0),
    .ring_in_data         (8'h00),
    .ring_out_valid       (stage_out_valid),
    .ring_out_data        (stage_out_data),
    .snapshot_request     (stage_request),
    .snapshot_acknowledge (stage_acknowledge),
    .ring_released        (stage_ring_released),
    .snapshot             (stage_snapshot)
  );

  // ring writes of weight 0, so that snapshot copies differ
  logic [7:0] weight = 8'h00;

  initial begin : ring_master
    wait (node_ring_rst_n === 1'b1);
    repeat (4) @(posedge ring_clk);
    forever begin
      node_in_valid <= 1'b1;
      node_in_data <= 8'h90;
      @(posedge ring_clk);
      node_in_data <= 8'h00;
      @(posedge ring_clk);
      node_in_data <= weight;
      weight++;
      @(posedge ring_clk);
      node_in_valid <= 1'b0;
      repeat (3) @(posedge ring_clk);
    end
  end

  // counters of both status copies
  always begin
    repeat (13) @(posedge clk);
    field_sent <= 1'b1;
    field_completed <= 1'b1;
    @(posedge clk);
    field_sent <= 1'b0;
    field_completed <= 1'b0;
    repeat (16) @(posedge clk);
    saturated <= 1'b1;
    @(posedge clk);
    saturated <= 1'b0;
  end

  // latest edges
  realtime last_clk_edge;
  realtime last_ring_edge;

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge ring_clk) last_ring_edge = $realtime;

  // Handshake records: 0 is the snapshot, 1 the top's status copy and 2 the
  // stage's status copy. A generation counts the resets of the requesting
  // side, and every request carries the generation in which it rose. The
  // answering side's request synchronizer is modelled with these tags and
  // compared with the RTL's synchronizer output at every edge, so each capture
  // (a rise of the acknowledge) is known by the request that it answers.
  localparam int SNAPSHOT = 0;
  localparam int STATUS = 1;
  localparam int STAGE = 2;
  localparam string HANDSHAKE [3] = '{"snapshot", "top status", "stage status"};

  int generation [3] = '{1, 1, 1};
  int request_tag [3] = '{0, 0, 0};
  int first_tag [3] = '{0, 0, 0};
  int seen_tag [3] = '{0, 0, 0};
  int edge_tag [3] = '{0, 0, 0};
  int capture_tag [3] = '{0, 0, 0};
  int copies [3] = '{0, 0, 0};
  int stale_copies [3] = '{0, 0, 0};
  int stale_captures [3] = '{0, 0, 0};
  int wrong_copies [3] = '{0, 0, 0};
  int handshake_errors [3] = '{0, 0, 0};
  int cases_failed [3] = '{0, 0, 0};
  int new_data_copies = 0;

  logic [543:0] snapshot_capture_data;
  logic [20:0]  status_request_hold;
  logic [15:0]  stage_capture_data;

  function automatic void fail_handshake(input int which, input string message);
    handshake_errors[which]++;
    fail(message);
  endfunction

  always @(negedge node_rst_n) begin
    generation[SNAPSHOT]++;
    generation[STATUS]++;
  end

  always @(negedge stage_ring_rst_n) generation[STAGE]++;

  always @(posedge snapshot_request) request_tag[SNAPSHOT] = generation[SNAPSHOT];
  always @(posedge stage_request) request_tag[STAGE] = generation[STAGE];

  always @(posedge status_request) begin
    request_tag[STATUS] = generation[STATUS];
    #1.0;
    status_request_hold = status_hold;
  end

  // models of the answering sides' request synchronizers
  always @(posedge ring_clk or negedge node_ring_rst_n) begin
    if (!node_ring_rst_n) begin
      first_tag[SNAPSHOT] <= 0;
      seen_tag[SNAPSHOT] <= 0;
      first_tag[STATUS] <= 0;
      seen_tag[STATUS] <= 0;
    end else begin
      if ((seen_tag[SNAPSHOT] != 0) != (u_ring_node.snapshot_seen === 1'b1)) begin
        fail_handshake(SNAPSHOT, $sformatf("[%0.1f ns] model of the snapshot request synchronizer differs", $realtime));
      end
      if ((seen_tag[STATUS] != 0) != (u_ring_node.status_seen === 1'b1)) begin
        fail_handshake(STATUS, $sformatf("[%0.1f ns] model of the status request synchronizer differs", $realtime));
      end
      edge_tag[SNAPSHOT] = seen_tag[SNAPSHOT];
      edge_tag[STATUS] = seen_tag[STATUS];
      seen_tag[SNAPSHOT] <= first_tag[SNAPSHOT];
      seen_tag[STATUS] <= first_tag[STATUS];
      first_tag[SNAPSHOT] <= snapshot_request === 1'b1 ? request_tag[SNAPSHOT] : 0;
      first_tag[STATUS] <= status_request === 1'b1 ? request_tag[STATUS] : 0;
    end
  end

  always @(posedge clk or negedge stage_core_reset_n) begin
    if (!stage_core_reset_n) begin
      first_tag[STAGE] <= 0;
      seen_tag[STAGE] <= 0;
    end else begin
      if ((seen_tag[STAGE] != 0) != (u_stage_status.request_synced === 1'b1)) begin
        fail_handshake(STAGE, $sformatf("[%0.1f ns] model of the stage request synchronizer differs", $realtime));
      end
      edge_tag[STAGE] = seen_tag[STAGE];
      seen_tag[STAGE] <= first_tag[STAGE];
      first_tag[STAGE] <= stage_request === 1'b1 ? request_tag[STAGE] : 0;
    end
  end

  // captures
  always @(posedge snapshot_acknowledge) begin
    int tag;
    tag = edge_tag[SNAPSHOT];
    if (tag != generation[SNAPSHOT]) stale_captures[SNAPSHOT]++;
    #1.0;
    capture_tag[SNAPSHOT] = tag;
    snapshot_capture_data = snapshot_hold;
  end

  always @(posedge status_acknowledge) begin
    capture_tag[STATUS] = edge_tag[STATUS];
    if (capture_tag[STATUS] != generation[STATUS]) stale_captures[STATUS]++;
  end

  always @(posedge stage_acknowledge) begin
    int tag;
    tag = edge_tag[STAGE];
    if (tag != generation[STAGE]) stale_captures[STAGE]++;
    #1.0;
    capture_tag[STAGE] = tag;
    stage_capture_data = stage_snapshot;
  end

  // copies taken by the requesting sides
  function automatic void check_copy(input int which, input int copy_generation, input bit data_held);
    copies[which]++;
    if (capture_tag[which] != copy_generation) begin
      stale_copies[which]++;
      fail_handshake(which, $sformatf("[%0.1f ns] %s copy %s", $realtime, HANDSHAKE[which],
                                      capture_tag[which] == 0 ? "taken before any capture"
                                                              : "answered by a capture of a request from before the reset"));
    end
    if (!data_held) begin
      wrong_copies[which]++;
      fail_handshake(which, $sformatf("[%0.1f ns] %s copy differs from the held data of its capture", $realtime,
                                      HANDSHAKE[which]));
    end
  endfunction

  logic [7:0] last_weight = 8'h80;

  // the snapshot unit's copy enable is watched, since not every load need raise loaded
  always @(posedge clk) begin
    int copy_generation;
    if (u_snapshot.load === 1'b1) begin
      copy_generation = generation[SNAPSHOT];
      #0.5;
      check_copy(SNAPSHOT, copy_generation, settings === snapshot_capture_data);
      if (settings[7:0] !== last_weight) new_data_copies++;
      last_weight = settings[7:0];
    end
  end

  always @(negedge status_request) begin
    if (node_core_rst_n === 1'b1) begin
      check_copy(STATUS, generation[STATUS], u_ring_node.status_copy === status_request_hold);
    end
  end

  always @(negedge stage_request) begin
    if (stage_ring_reset_n === 1'b1) begin
      int copy_generation;
      copy_generation = generation[STAGE];
      #1.0;
      check_copy(STAGE, copy_generation, {u_stage_ring.saturations_copy, u_stage_ring.fields_copy} === stage_capture_data);
    end
  end

  // the handshake goes on after a reset: two more copies within limit_ns
  task automatic wait_copies(input int which, input int count, input real limit_ns, input string what);
    int      target = copies[which] + count;
    realtime deadline = $realtime + limit_ns;
    while (copies[which] < target && $realtime < deadline) begin
      @(posedge clk);
      if (which == SNAPSHOT && snapshot_idle === 1'b1 && snapshot_request !== 1'b1) snapshot_start <= 1'b1;
      if (snapshot_request === 1'b1) snapshot_start <= 1'b0;
    end
    snapshot_start <= 1'b0;
    if (copies[which] < target) begin
      fail_handshake(which, $sformatf("%s: %0d of %0d further copies in %0.0f ns", what,
                                      count - (target - copies[which]), count, limit_ns));
    end
  endtask

  // core reset of width_ns at offset_ns from the ring_clk edge that first samples the snapshot request
  task automatic snapshot_case(input real offset_ns, input real width_ns);
    string   what = $sformatf("snapshot, core reset of %0.0f ns at %0.1f ns from the sampling edge", width_ns, offset_ns);
    int      errors_before = handshake_errors[SNAPSHOT];
    int      cycles = 0;
    realtime sampling_edge;
    checks++;

    while (snapshot_idle !== 1'b1 && cycles < 250) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge ring_clk);
    sampling_edge = $realtime + RING_NS;
    #0.1;
    snapshot_start = 1'b1;
    @(posedge clk);
    snapshot_start <= 1'b0;
    #0.1;
    if (snapshot_request !== 1'b1) fail_handshake(SNAPSHOT, $sformatf("%s: no request", what));

    #(sampling_edge + offset_ns - $realtime);
    node_rst_n = 1'b0;
    #(width_ns);
    node_rst_n = 1'b1;
    wait_copies(SNAPSHOT, 2, 3000.0, what);

    if (handshake_errors[SNAPSHOT] != errors_before) begin
      cases_failed[SNAPSHOT]++;
      $display("[%0.1f ns] %s: FAIL", $realtime, what);
    end
  endtask

  // the same for the status copy, whose requests follow each other without pause
  task automatic status_case(input real offset_ns, input real width_ns);
    string   what = $sformatf("top status, core reset of %0.0f ns at %0.1f ns from the sampling edge", width_ns,
                              offset_ns);
    int      errors_before = handshake_errors[STATUS];
    int      tries = 0;
    realtime sampling_edge;
    checks++;

    do begin
      @(posedge status_request or posedge ring_clk);
      if (status_request === 1'b1 && $realtime == last_clk_edge) begin
        sampling_edge = last_ring_edge + RING_NS;
        if (sampling_edge + offset_ns > $realtime) break;
      end
      tries++;
    end while (tries < 100);
    if (tries >= 100) begin
      fail_handshake(STATUS, $sformatf("%s: no request", what));
      cases_failed[STATUS]++;
      return;
    end

    #(sampling_edge + offset_ns - $realtime);
    node_rst_n = 1'b0;
    #(width_ns);
    node_rst_n = 1'b1;
    wait_copies(STATUS, 2, 3000.0, what);

    if (handshake_errors[STATUS] != errors_before) begin
      cases_failed[STATUS]++;
      $display("[%0.1f ns] %s: FAIL", $realtime, what);
    end
  endtask

  // ring reset of the stage at offset_ns from the clk edge that first samples the ring side's request
  task automatic stage_case(input real offset_ns, input real width_ns);
    string   what = $sformatf("stage status, ring reset of %0.0f ns at %0.1f ns from the sampling edge", width_ns,
                              offset_ns);
    int      errors_before = handshake_errors[STAGE];
    int      tries = 0;
    realtime sampling_edge;
    checks++;

    do begin
      @(posedge stage_request or posedge ring_clk);
      if (stage_request === 1'b1 && $realtime == last_ring_edge) begin
        sampling_edge = last_clk_edge + CLK_NS;
        if (sampling_edge + offset_ns > $realtime) break;
      end
      tries++;
    end while (tries < 100);
    if (tries >= 100) begin
      fail_handshake(STAGE, $sformatf("%s: no request", what));
      cases_failed[STAGE]++;
      return;
    end

    #(sampling_edge + offset_ns - $realtime);
    stage_ring_rst_n = 1'b0;
    #(width_ns);
    stage_ring_rst_n = 1'b1;
    wait_copies(STAGE, 2, 3000.0, what);

    if (handshake_errors[STAGE] != errors_before) begin
      cases_failed[STAGE]++;
      $display("[%0.1f ns] %s: FAIL", $realtime, what);
    end
  endtask

  function automatic void handshake_summary(input int which, input int cases);
    $display("%s handshake: %0d cases, %0d failed, %0d copies checked, %0d answered by a stale capture, %0d with other data, %0d stale captures in all",
             HANDSHAKE[which], cases, cases_failed[which], copies[which], stale_copies[which], wrong_copies[which],
             stale_captures[which]);
  endfunction

  real spreads [4] = '{0.0, 0.2, 1.0, BOUND_NS};
  real delays [3] = '{0.0, BOUND_NS / 2.0, BOUND_NS};
  real top_widths [TOP_WIDTHS] = '{1.0, 5.0, 13.0, 29.0};
  real stage_widths [STAGE_WIDTHS] = '{1.0, 12.0, 60.0};

  initial begin : run

    // both domains out of reset, power-up into four-stage mode
    #(RING_NS * 2.3);
    ring_rst_n = 1'b1;
    node_ring_rst_n = 1'b1;
    stage_ring_rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    node_rst_n = 1'b1;
    stage_rst_n = 1'b1;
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

    // sweeps A and B
    for (int d = 0; d < DRAIN_OFFSETS; d++) begin
      drain_after_ring_reset(d * DRAIN_STEP_NS);
    end
    $display("sweep A, drain end after a ring reset alone: %0d offsets, %0d failed, ring_release high with pwr_off_req and pwr_off_ack high for at most %0.1f ns, pwr_off_ack at most %0.1f ns after the drain",
             DRAIN_OFFSETS, drain_failed, drain_exposure_ns, drain_acknowledge_ns);

    for (int d = 0; d < POWER_UP_OFFSETS; d++) begin
      core_reset_in_power_up(d * POWER_UP_STEP_NS);
    end
    $display("sweep B, core reset in a power-up: %0d offsets, %0d failed, ring_release high with pwr_off_req and pwr_off_ack high for at most %0.1f ns",
             POWER_UP_OFFSETS, power_up_failed, power_up_exposure_ns);

    // Handshakes whose requesting side is reset alone. The offsets keep every
    // reset off both clocks' edges (clk on whole ns, ring_clk at .7 ns), so
    // that no reset meets an edge in the same time step.
    foreach (top_widths[w]) begin
      for (int o = 0; o < SNAPSHOT_OFFSETS; o++) begin
        snapshot_case(-39.8 + 2.0 * o, top_widths[w]);
      end
    end
    handshake_summary(SNAPSHOT, TOP_WIDTHS * SNAPSHOT_OFFSETS);

    foreach (top_widths[w]) begin
      for (int o = 0; o < STATUS_OFFSETS; o++) begin
        status_case(-15.8 + 2.0 * o, top_widths[w]);
      end
    end
    handshake_summary(STATUS, TOP_WIDTHS * STATUS_OFFSETS);

    foreach (stage_widths[w]) begin
      for (int o = 0; o < STAGE_OFFSETS; o++) begin
        stage_case(-0.2 + 0.5 * o, stage_widths[w]);
      end
    end
    handshake_summary(STAGE, STAGE_WIDTHS * STAGE_OFFSETS);

    // the snapshot copies must have carried the ring's writes
    checks++;
    if (new_data_copies < copies[SNAPSHOT] / 2) begin
      fail_handshake(SNAPSHOT, $sformatf("only %0d of %0d snapshot copies carried a new weight", new_data_copies,
                                         copies[SNAPSHOT]));
    end

    if (errors == 0 && checks == 2 * 4 + 9 + 2 + DRAIN_OFFSETS + POWER_UP_OFFSETS
                                 + TOP_WIDTHS * (SNAPSHOT_OFFSETS + STATUS_OFFSETS) + STAGE_WIDTHS * STAGE_OFFSETS + 1) begin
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
