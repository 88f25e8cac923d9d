module jd_top_matched_filter #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        field_start,
  input  logic        field_parity,
  input  logic [2:0]  field_shift,

  output logic        response_read,
  output logic        response_select,
  output logic [7:0]  response_address,
  input  logic [63:0] response_data0,
  input  logic [63:0] response_data1,

  output logic        bank_read,
  output logic [8:0]  bank_address,
  input  logic [47:0] bank_data,

  output logic        even_full,
  output logic        odd_full,
  input  logic        even_pop,
  input  logic        odd_pop,
  output logic [31:0] even_head,
  output logic [31:0] odd_head
);

  localparam int SUB = 4 / LANES;
  localparam int CHIPS = 367;
  localparam int STAGES = 5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_PAIR,
    PROLOGUE,
    RUN,
    FLUSH
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] code;
    logic       sub;
    logic       first;
    logic       rotate;
    logic       dump;
    logic       flush;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] word;
    logic       zero;
  } chip_tag_t;

  state_t      state;
  logic [3:0]  pair;
  logic [3:0]  offset_pair;
  logic [3:0]  code;
  logic        sub;
  logic        sub_last;
  logic [1:0]  prologue_count;
  logic        run_issue;
  logic [4:0]  slot;
  logic        chip_read;
  logic [1:0]  chip_word;
  logic [3:0]  chip_offset_pair;
  logic [9:0]  chip_index;
  logic        stats_empty;
  logic        pipe_active;
  logic        pipe_clk;

  token_t      token_in;
  token_t      token [STAGES];
  chip_tag_t   chip_tag_in;
  chip_tag_t   chip_tag [2];

  assign sub_last = (SUB == 1) || sub;

  // pair and offset sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pair <= '0;
      offset_pair <= '0;
      code <= '0;
      sub <= 1'b0;
      prologue_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (field_start) begin
            pair <= '0;
            state <= WAIT_PAIR;
          end
        end
        WAIT_PAIR: begin
          if (pair == 4'd0 || stats_empty) begin
            state <= (pair == 4'd11) ? FLUSH : PROLOGUE;
          end
        end
        PROLOGUE: begin
          prologue_count <= prologue_count + 2'd1;
          if (prologue_count == 2'd3) begin
            state <= RUN;
          end
        end
        RUN: begin
          sub <= (SUB == 1) ? 1'b0 : ~sub;
          if (sub_last) begin
            code <= code + 4'd1;
            if (code == 4'd15) begin
              offset_pair <= offset_pair + 4'd1;
              if (offset_pair == 4'd15) begin
                pair <= pair + 4'd1;
                state <= WAIT_PAIR;
              end
            end
          end
        end
        FLUSH: begin
          code <= code + 4'd1;
          if (code == 4'd15) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response reads, one word for 4 / LANES cycles
  assign run_issue = (state == RUN);
  assign response_read = run_issue && !sub;
  assign response_select = code[0];
  assign response_address = {field_parity, code[3:1], offset_pair};

  // chip reads: four words ahead of each offset pair, in slots 1 to 4
  assign slot = SUB == 1 ? {1'b0, code} : {code, sub};
  assign chip_read = (state == PROLOGUE) || (run_issue && (offset_pair != 4'd15) && (slot >= 5'd1) && (slot <= 5'd4));
  assign chip_word = (state == PROLOGUE) ? prologue_count : 2'(slot - 5'd1);
  assign chip_offset_pair = (state == PROLOGUE) ? 4'd0 : offset_pair + 4'd1;
  assign chip_index = {1'b0, pair, 5'd0} + {5'd0, chip_word[1], 4'd0} + {5'd0, chip_offset_pair, 1'b0} + {9'd0, chip_word[0]};
  assign bank_read = chip_read;
  assign bank_address = chip_index[8:0];

  always_comb begin
    token_in = '0;
    token_in.valid = run_issue || (state == FLUSH);
    token_in.code = code;
    token_in.sub = sub;
    token_in.first = (state == FLUSH) || ((offset_pair == 4'd0) && !sub);
    token_in.rotate = (state == FLUSH) || sub_last;
    token_in.dump = (state == FLUSH) || ((offset_pair == 4'd0) && !sub && (pair != 4'd0));
    token_in.flush = (state == FLUSH);
    chip_tag_in.valid = chip_read;
    chip_tag_in.word = chip_word;
    chip_tag_in.zero = (chip_index >= 10'(CHIPS));
  end

  assign pipe_active = (state != IDLE) || token[0].valid || token[1].valid || token[2].valid || token[3].valid || token[4].valid;

  jd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        token[s] <= '0;
      end
      chip_tag[0] <= '0;
      chip_tag[1] <= '0;
    end else begin
      token[0] <= token_in;
      for (int s = 1; s < STAGES; s++) begin
        token[s] <= token[s-1];
      end
      chip_tag[0] <= chip_tag_in;
      chip_tag[1] <= chip_tag[0];
    end
  end

  // operands: response word and the four chip words of the offset pair
  logic [63:0] beta_word;
  logic [47:0] chip_next [4];
  logic [47:0] chip_now [4];

  // operand registers, each behind a gate of its own load
  logic       beta_clk;
  logic       now_clk;
  logic [3:0] next_clk;

  jd_clock_gate u_beta_gate (
    .clk         (clk),
    .enable      (pipe_active && token[1].valid && !token[1].sub),
    .test_enable (scan_en),
    .gated_clk   (beta_clk)
  );

  jd_clock_gate u_now_gate (
    .clk         (clk),
    .enable      (pipe_active && token[1].valid && token[1].code == 4'd0 && !token[1].sub),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge beta_clk) begin
    beta_word <= token[1].flush ? '0 : (token[1].code[0] ? response_data1 : response_data0);
  end

  for (genvar word = 0; word < 4; word++) begin : g_next
    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_active && chip_tag[1].valid && chip_tag[1].word == 2'(word)),
      .test_enable (scan_en),
      .gated_clk   (next_clk[word])
    );

    logic [47:0] stored;

    always_ff @(posedge next_clk[word]) begin
      stored <= chip_tag[1].zero ? 48'd0 : bank_data;
    end

    assign chip_next[word] = stored;
  end

  always_ff @(posedge now_clk) begin
    chip_now <= chip_next;
  end

  // lane products: lane l takes value l + LANES * sub of the word, for windows n and n+1
  // An 8x12 product filled a cycle at the slow corner, and so did the sum of
  // eight of them with the accumulator. Each lane therefore forms its complex
  // product in two halves, by the high and low nibble of beta, and the lanes
  // are summed a stage ahead of the accumulator.
  logic signed [7:0]  beta_i [LANES];
  logic signed [7:0]  beta_q [LANES];
  logic signed [3:0]  beta_i_high [LANES];
  logic signed [3:0]  beta_q_high [LANES];
  logic signed [4:0]  beta_i_low [LANES];
  logic signed [4:0]  beta_q_low [LANES];
  logic signed [11:0] chip_i [LANES][2];
  logic signed [11:0] chip_q [LANES][2];
  logic signed [16:0] next_high_i [LANES][2];
  logic signed [16:0] next_high_q [LANES][2];
  logic signed [16:0] next_low_i [LANES][2];
  logic signed [16:0] next_low_q [LANES][2];
  logic signed [16:0] high_i [LANES][2];
  logic signed [16:0] high_q [LANES][2];
  logic signed [16:0] low_i [LANES][2];
  logic signed [16:0] low_q [LANES][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int v;
      v = (SUB == 1) ? l : l + LANES * int'(token[2].sub);
      beta_i[l] = beta_word[16*v +: 8];
      beta_q[l] = beta_word[16*v+8 +: 8];
      beta_i_high[l] = beta_i[l][7:4];
      beta_q_high[l] = beta_q[l][7:4];
      beta_i_low[l] = {1'b0, beta_i[l][3:0]};
      beta_q_low[l] = {1'b0, beta_q[l][3:0]};
      for (int w = 0; w < 2; w++) begin
        chip_i[l][w] = chip_now[2*w + (v % 2)][24*(v/2) +: 12];
        chip_q[l][w] = chip_now[2*w + (v % 2)][24*(v/2)+12 +: 12];
        next_high_i[l][w] = beta_i_high[l] * chip_i[l][w] + beta_q_high[l] * chip_q[l][w];
        next_high_q[l][w] = beta_i_high[l] * chip_q[l][w] - beta_q_high[l] * chip_i[l][w];
        next_low_i[l][w] = beta_i_low[l] * chip_i[l][w] + beta_q_low[l] * chip_q[l][w];
        next_low_q[l][w] = beta_i_low[l] * chip_q[l][w] - beta_q_low[l] * chip_i[l][w];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    high_i <= next_high_i;
    high_q <= next_high_q;
    low_i <= next_low_i;
    low_q <= next_low_q;
  end

  // lane sums of the complex products, 23 bits for four lanes
  logic signed [22:0] next_lane_i [2];
  logic signed [22:0] next_lane_q [2];
  logic signed [22:0] lane_i [2];
  logic signed [22:0] lane_q [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      next_lane_i[w] = '0;
      next_lane_q[w] = '0;
      for (int l = 0; l < LANES; l++) begin
        next_lane_i[w] = next_lane_i[w] + (23'(high_i[l][w]) <<< 4) + 23'(low_i[l][w]);
        next_lane_q[w] = next_lane_q[w] + (23'(high_q[l][w]) <<< 4) + 23'(low_q[l][w]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    lane_i <= next_lane_i;
    lane_q <= next_lane_q;
  end

  // accumulators rotate through the codes, the head is the token's code
  logic [123:0] accumulator_head;
  logic [123:0] accumulator [1:15];
  logic [123:0] head_next;
  logic signed [30:0] head_i [2];
  logic signed [30:0] head_q [2];
  logic         head_clk;
  logic         body_clk;
  logic         head_enable;
  logic         body_enable;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic signed [30:0] sum_i;
      logic signed [30:0] sum_q;
      head_i[w] = accumulator_head[62*w +: 31];
      head_q[w] = accumulator_head[62*w+31 +: 31];
      sum_i = token[4].first ? 31'sd0 : head_i[w];
      sum_q = token[4].first ? 31'sd0 : head_q[w];
      sum_i = sum_i + 31'(lane_i[w]);
      sum_q = sum_q + 31'(lane_q[w]);
      head_next[62*w +: 31] = sum_i;
      head_next[62*w+31 +: 31] = sum_q;
    end
  end

  assign head_enable = token[4].valid;
  assign body_enable = token[4].valid && token[4].rotate;

  jd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  jd_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_enable),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge head_clk) begin
    accumulator_head <= token[4].rotate ? accumulator[1] : head_next;
  end

  always_ff @(posedge body_clk) begin
    for (int i = 1; i < 15; i++) begin
      accumulator[i] <= accumulator[i+1];
    end
    accumulator[15] <= head_next;
  end

  // statistics of the finished pair leave as the next pair clears the head
  logic [31:0] even_in;
  logic [31:0] odd_in;
  logic        push;

  function automatic logic [15:0] statistic(input logic signed [30:0] sum, input logic [2:0] shift);
    logic signed [30:0] scaled;
    scaled = sum >>> (5 + shift);
    if (scaled > 31'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -31'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  assign push = token[4].valid && token[4].dump;
  assign even_in = {statistic(head_q[0], field_shift), statistic(head_i[0], field_shift)};
  assign odd_in = {statistic(head_q[1], field_shift), statistic(head_i[1], field_shift)};

  logic [4:0] even_count;
  logic [4:0] odd_count;

  jd_top_stat_buffer u_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .pop      (even_pop),
    .data_in  (even_in),
    .head     (even_head),
    .count    (even_count)
  );

  jd_top_stat_buffer u_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .pop      (odd_pop),
    .data_in  (odd_in),
    .head     (odd_head),
    .count    (odd_count)
  );

  assign even_full = (even_count == 5'd16);
  assign odd_full = (odd_count == 5'd16);
  assign stats_empty = (even_count == 5'd0) && (odd_count == 5'd0);

endmodule
