module jd_stage_decision (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [2:0]       stage_id,

  input  logic [1:0]       input_count,
  input  logic [1:0]       slot_parity,
  input  logic [1:0][4:0]  windows_received,
  input  logic [1:0][52:0] header,
  input  logic [1:0][15:0] gain,
  output logic [1:0]       gain_rotate,

  output logic             read_valid,
  output logic             read_parity,
  output logic [8:0]       read_address,
  input  logic             read_grant,
  input  logic [47:0]      bank0_read_data,
  input  logic [47:0]      bank1_read_data,

  output logic             next_full,
  output logic             next_parity,
  output logic [4:0]       next_window,
  input  logic             consume_decision,
  input  logic             consume_soft,

  input  logic             rotate,
  input  logic [3:0]       ring_code,
  output logic [17:0]      decision,

  input  logic [3:0]       soft_code,
  output logic [15:0]      soft_previous
);

  // field and window in turn
  logic [1:0] field_count;
  logic [4:0] window;
  logic       reading;
  logic [4:0] issue_code;
  logic       issue_wait;
  logic       parity;
  logic       field_ready;
  logic       last_result;

  assign parity = slot_parity[field_count[0]];
  assign field_ready = field_count != input_count && !next_full && !reading;

  // one statistic every other cycle, since I and Q share the multiplier
  assign read_valid = reading && !issue_code[4] && !issue_wait;
  assign read_parity = parity;
  assign read_address = {2'b11, window[2:0], issue_code[3:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      field_count <= '0;
      window <= '0;
      reading <= 1'b0;
      issue_code <= '0;
      issue_wait <= 1'b0;
      next_full <= 1'b0;
      next_parity <= 1'b0;
      next_window <= '0;
    end else begin
      issue_wait <= read_valid && read_grant;
      if (read_valid && read_grant) begin
        issue_code <= issue_code + 1'b1;
      end

      // pass 22 only matched-filters, so its set is empty
      if (field_ready && window == 5'd22) begin
        next_full <= 1'b1;
        next_parity <= parity;
        next_window <= window;
        window <= '0;
        field_count <= field_count + 1'b1;
      end else if (field_ready && windows_received[parity] > window) begin
        reading <= 1'b1;
        issue_code <= '0;
      end else if (last_result) begin
        reading <= 1'b0;
        next_full <= 1'b1;
        next_parity <= parity;
        next_window <= window;
        window <= window + 1'b1;
      end else if (consume_soft) begin
        next_full <= 1'b0;
      end
    end
  end

  // step pulses after the data is at the port: s0 w*g, s1 and s2 the I and Q products,
  // s2 and s3 the I and Q clips, s4 the decision change
  logic [4:0] step;
  logic [2:0] return_valid;
  logic [2:0] return_parity;
  logic       arrive;
  logic       arrive_parity;
  logic [3:0] arrive_code;
  logic [3:0] stored_code;

  assign arrive = return_valid[2];
  assign arrive_parity = return_parity[2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      return_valid <= '0;
      step <= '0;
      arrive_code <= '0;
      stored_code <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid && read_grant};
      step <= {step[3:0], arrive};
      if (arrive) begin
        arrive_code <= arrive_code + 1'b1;
      end
      if (step[4]) begin
        stored_code <= stored_code + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_parity <= {return_parity[1:0], parity};
  end

  assign gain_rotate[0] = arrive && !arrive_parity;
  assign gain_rotate[1] = arrive && arrive_parity;

  // statistic, upstream decision and gain of the code
  logic [47:0]        statistic;
  logic [15:0]        active_mask;
  logic [7:0]         weight;
  logic [15:0]        code_gain;
  logic               active;
  logic signed [15:0] upstream_real;
  logic signed [15:0] upstream_imag;
  logic [15:0]        upstream_soft;

  logic [31:0]        weights;

  assign statistic = arrive_parity ? bank1_read_data : bank0_read_data;
  assign active_mask = header[arrive_parity][47:32];
  assign weights = header[arrive_parity][31:0];

  // each register group below loads only on its step
  logic arrive_clk;
  logic scale_clk;
  logic held_clk;
  logic real_clk;
  logic imag_clk;

  jd_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  jd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  jd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  jd_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  jd_clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge arrive_clk) begin
    upstream_real <= statistic[15:0];
    upstream_imag <= statistic[31:16];
    upstream_soft <= statistic[47:32];
    code_gain <= gain[arrive_parity];
    case (stage_id)
      3'd2: weight <= weights[15:8];
      3'd3: weight <= weights[23:16];
      3'd4: weight <= weights[31:24];
      default: weight <= weights[7:0];
    endcase
    active <= active_mask[arrive_code];
  end

  // s0: w*g
  logic [23:0] scale;

  always_ff @(posedge scale_clk) begin
    scale <= 24'(weight) * 24'(code_gain);
  end

  // the next code arrives two cycles later, so keep what the later steps need
  logic signed [15:0] held_imag;
  logic [15:0]        held_soft;
  logic [15:0]        change_soft;
  logic               held_active;

  always_ff @(posedge held_clk) begin
    held_imag <= upstream_imag;
    held_soft <= upstream_soft;
    held_active <= active;
  end

  always_ff @(posedge imag_clk) begin
    change_soft <= held_soft;
  end

  // s1, s2: w*g*z for I then Q, in two halves of z
  logic [15:0]        operand;
  logic [31:0]        low;
  logic signed [32:0] high;

  assign operand = step[1] ? upstream_real : held_imag;

  always_ff @(posedge clk) begin
    low <= 32'(scale) * 32'(operand[7:0]);
    high <= 33'(signed'({1'b0, scale})) * 33'(signed'(operand[15:8]));
  end

  // s2, s3: >>> 24 and clip to -64..64
  logic signed [16:0] scaled;
  logic signed [7:0]  clipped;
  logic signed [7:0]  soft_real;
  logic signed [7:0]  soft_imag;

  assign scaled = 17'(((41'(high) <<< 8) + 41'(signed'({1'b0, low}))) >>> 24);

  always_comb begin
    if (!held_active) begin
      clipped = 8'sd0;
    end else if (scaled > 17'sd64) begin
      clipped = 8'sd64;
    end else if (scaled < -17'sd64) begin
      clipped = -8'sd64;
    end else begin
      clipped = scaled[7:0];
    end
  end

  always_ff @(posedge real_clk) begin
    soft_real <= clipped;
  end

  always_ff @(posedge imag_clk) begin
    soft_imag <= clipped;
  end

  // s4: decision change, shifted into the next set in code order
  logic signed [8:0] change_real;
  logic signed [8:0] change_imag;
  logic              next_clk;
  logic [17:0]       decision_next [16];
  logic [15:0]       soft_next [16];

  assign change_real = 9'(soft_real) - 9'(signed'(change_soft[7:0]));
  assign change_imag = 9'(soft_imag) - 9'(signed'(change_soft[15:8]));
  assign last_result = step[4] && stored_code == 4'd15;

  jd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int index = 0; index < 15; index++) begin
      decision_next[index] <= decision_next[index + 1];
      soft_next[index] <= soft_next[index + 1];
    end
    decision_next[15] <= {change_imag, change_real};
    soft_next[15] <= {soft_imag, soft_real};
  end

  // c1 of a pass loads the decision changes, and c2 steps the ring of code k
  // mod 4, so that only a quarter of the changes move each step
  localparam int RINGS = 4;
  localparam int DEPTH = 16 / RINGS;

  logic [17:0] ring_head [RINGS];

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    logic        ring_clk;
    logic [17:0] entry [DEPTH];

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (consume_decision || (rotate && ring_code[1:0] == 2'(ring))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= consume_decision ? decision_next[RINGS * index + ring] : entry[(index + 1) % DEPTH];
      end
    end

    assign ring_head[ring] = entry[0];
  end

  always_ff @(posedge clk) begin
    decision <= ring_head[ring_code[1:0]];
  end

  // c6 of a pass, after the last statistic of the pass before has read its decision
  logic        soft_clk;
  logic [15:0] soft_current [16];
  logic [15:0] soft_held [16];

  jd_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (consume_soft),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    soft_held <= soft_current;
    soft_current <= soft_next;
  end

  assign soft_previous = soft_held[soft_code];

endmodule
