module jd_top_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         node_valid,
  output logic [7:0]   node_data,

  input  logic         snapshot_request,
  output logic         snapshot_acknowledge,
  output logic [543:0] snapshot_hold,

  input  logic         status_request,
  output logic         status_acknowledge,
  input  logic [20:0]  status_hold,

  output logic         core_released
);

  localparam logic [4:0] ADDRESS = 5'd16;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam int BYTES = 68;

  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] beat;
  logic       frame_hit;
  logic       frame_read;
  logic [7:0] register_address;
  logic       hit_now;
  logic       write_now;
  logic [7:0] read_value;

  // the pin flops are the node's one ring register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // frame position
  assign hit_now = (in_data[4:0] == ADDRESS) && ((in_data[7:6] == OP_READ) || (in_data[7:6] == OP_WRITE));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat <= '0;
      frame_hit <= 1'b0;
      frame_read <= 1'b0;
      register_address <= '0;
    end else if (in_valid) begin
      beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      if (beat == 2'd0) begin
        frame_hit <= hit_now;
        frame_read <= (in_data[7:6] == OP_READ);
      end
      if (beat == 2'd1) begin
        register_address <= in_data;
      end
    end
  end

  assign write_now = in_valid && (beat == 2'd2) && frame_hit && !frame_read;

  // weights at 0x00 to 0x03, code chips at 0x10 to 0x4f
  logic [7:0] settings [BYTES];
  logic [BYTES-1:0] byte_write;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      if (b < 4) begin
        byte_write[b] = write_now && (register_address == 8'(b));
      end else begin
        byte_write[b] = write_now && (register_address == 8'(b + 12));
      end
    end
  end

  for (genvar b = 0; b < BYTES; b++) begin : g_setting
    logic       byte_clk;
    logic [7:0] value;

    jd_clock_gate u_byte_gate (
      .clk         (ring_clk),
      .enable      (byte_write[b]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        value <= (b < 4) ? 8'h80 : 8'h00;
      end else begin
        value <= in_data;
      end
    end

    assign settings[b] = value;
  end

  // The core can be reset alone, in the middle of a handshake that the ring
  // domain has already sampled. core_released falls at once with rst_n and
  // rises at the second ring_clk edge after its release. While it is low,
  // both handshakes are held clear: no copy, no acknowledge, and the request
  // synchronizers, which sample the cleared request, are flushed. The core
  // issues no request until it has seen core_released high, so every
  // acknowledge answers a request that the ring domain saw after the reset.
  jd_reset_sync u_core_release (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_released)
  );

  // core status copy
  logic        status_seen;
  logic        status_capture;
  logic [20:0] status_copy;

  jd_sync u_status_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (status_request),
    .data_out (status_seen)
  );

  assign status_capture = status_seen && !status_acknowledge && core_released;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copy <= '0;
    end else if (status_capture) begin
      status_acknowledge <= 1'b1;
      status_copy <= status_hold;
    end else if (!status_seen || !core_released) begin
      status_acknowledge <= 1'b0;
    end
  end

  // register read
  always_comb begin
    read_value = 8'd0;
    if (register_address < 8'h04) begin
      read_value = settings[7'(register_address[1:0])];
    end else if ((register_address >= 8'h10) && (register_address < 8'h50)) begin
      read_value = settings[7'd4 + 7'(6'(register_address[5:0] - 6'd16))];
    end else begin
      case (register_address)
        8'h80: read_value = status_copy[7:0];
        8'h81: read_value = status_copy[15:8];
        8'h82: read_value = {5'd0, status_copy[18:16]};
        8'h83: read_value = {6'd0, status_copy[20:19]};
        default: read_value = 8'd0;
      endcase
    end
  end

  always_comb begin
    node_valid = in_valid;
    node_data = in_data;
    if (in_valid && (beat == 2'd0) && hit_now) begin
      node_data[5] = 1'b1;
    end else if (in_valid && (beat == 2'd2) && frame_hit && frame_read) begin
      node_data = read_value;
    end
  end

  // settings snapshot: the copy is taken before any write of the same edge
  logic snapshot_seen;
  logic snapshot_capture;
  logic snapshot_clk;

  jd_sync u_snapshot_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_seen)
  );

  assign snapshot_capture = snapshot_seen && !snapshot_acknowledge && core_released;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_seen || !core_released) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  jd_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int b = 0; b < BYTES; b++) begin
      snapshot_hold[8*b +: 8] <= settings[b];
    end
  end

endmodule
