module jd_top_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         field_complete,
  input  logic         snapshot_loaded,
  input  logic [511:0] chips,
  input  logic [31:0]  weights,
  input  logic [15:0]  active_mask,

  output logic         estimate_read,
  output logic [7:0]   estimate_address,
  input  logic [31:0]  estimate_data,

  output logic         write_request,
  output logic         write_select,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  output logic         done,
  output logic         built,
  input  logic         admit,
  output logic [2:0]   field_shift,
  output logic [15:0]  field_mask,
  output logic [31:0]  field_weights,

  input  logic         gain_pop,
  output logic [15:0]  gain_head,
  output logic [20:0]  energy_head
);

  localparam int DEPTH = 7;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       write_pass;
    logic [3:0] code;
    logic [4:0] offset;
    logic       tap;
  } token_t;

  state_t      state;
  logic        write_pass;
  logic        pace;
  logic [3:0]  code;
  logic [4:0]  offset;
  logic        parity;
  logic        start;
  logic        issue;
  logic        work_enable;
  logic        work_clk;
  logic [4:0]  results_count;
  logic [4:0]  pushed;

  token_t      token [DEPTH];

  logic [31:0] line [16];
  logic [31:0] code_chips;
  logic signed [7:0]  tap_i [2][16];
  logic signed [7:0]  tap_q [2][16];
  logic signed [8:0]  term_i [2][16];
  logic signed [8:0]  term_q [2][16];
  logic signed [9:0]  pair_next_i [2][8];
  logic signed [9:0]  pair_next_q [2][8];
  logic signed [9:0]  pair_i [2][8];
  logic signed [9:0]  pair_q [2][8];
  logic signed [12:0] full_next_i [2];
  logic signed [12:0] full_next_q [2];
  logic signed [12:0] full_i [2];
  logic signed [12:0] full_q [2];
  logic [4:0]  range_flags;
  logic [4:0]  part_flags [2][2];
  logic [2:0]  shift;
  logic signed [7:0]  beta_i [2];
  logic signed [7:0]  beta_q [2];
  logic [15:0] even_beta [2];
  logic signed [15:0] power_i [2];
  logic signed [15:0] power_q [2];
  logic [14:0] square [2][2];
  logic [20:0] energy;
  logic [20:0] energy_next;
  logic        divide_start;
  logic        divide_finish;
  logic [15:0] divide_gain;
  logic [20:0] divide_energy;

  // control
  assign start = (state == IDLE) && field_complete && snapshot_loaded && (results_count == 5'd0);
  assign issue = (state == ISSUE) && !(write_pass && pace);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_pass <= 1'b0;
      pace <= 1'b0;
      code <= '0;
      offset <= '0;
      parity <= 1'b0;
      done <= 1'b0;
      built <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            write_pass <= 1'b0;
            pace <= 1'b0;
          end
        end
        ISSUE: begin
          pace <= write_pass ? ~pace : 1'b0;
          if (issue) begin
            offset <= offset + 5'd1;
            if (offset == 5'd31) begin
              code <= code + 4'd1;
              if (code == 4'd15) begin
                if (write_pass) begin
                  state <= DRAIN;
                end
                write_pass <= 1'b1;
              end
            end
          end
        end
        DRAIN: begin
          if ((pushed == 5'd16) && !write_request) begin
            state <= IDLE;
            done <= 1'b1;
            built <= 1'b1;
            parity <= ~parity;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (admit) begin
        built <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN && pushed == 5'd16 && !write_request) begin
      field_shift <= shift;
      field_mask <= active_mask;
      field_weights <= weights;
    end
  end

  // estimate read, two cycles ahead of the line
  assign estimate_read = issue && (offset < 5'd16) && active_mask[code];
  assign estimate_address = {code, offset[3:0]};

  assign work_enable = (state != IDLE);

  jd_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // token pipeline
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        token[s] <= '0;
      end
    end else begin
      token[0].valid <= issue;
      token[0].write_pass <= write_pass;
      token[0].code <= code;
      token[0].offset <= offset;
      token[0].tap <= (offset < 5'd16) && active_mask[code];
      for (int s = 1; s < DEPTH; s++) begin
        token[s] <= token[s-1];
      end
    end
  end

  // tap line: zeros follow the 16 taps, so it is empty again after offset 31
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        line[i] <= '0;
      end
    end else if (token[1].valid) begin
      line[0] <= token[1].tap ? estimate_data : 32'd0;
      for (int i = 1; i < 16; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // chips of the code, a stage ahead of the rotation
  always_ff @(posedge work_clk) begin
    code_chips <= chips[32*token[1].code +: 32];
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 16; i++) begin
        tap_i[a][i] = line[i][16*a +: 8];
        tap_q[a][i] = line[i][16*a+8 +: 8];
      end
    end
  end

  // rotated taps, summed in pairs
  // The rotation and a sum of four taps took 5.8 ns at the slow corner, so
  // only pairs are summed here and the next stage adds all eight.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 16; i++) begin
        case (code_chips[2*i +: 2])
          2'd0: begin
            term_i[a][i] = 9'(tap_i[a][i]);
            term_q[a][i] = 9'(tap_q[a][i]);
          end
          2'd1: begin
            term_i[a][i] = -9'(tap_q[a][i]);
            term_q[a][i] = 9'(tap_i[a][i]);
          end
          2'd2: begin
            term_i[a][i] = -9'(tap_i[a][i]);
            term_q[a][i] = -9'(tap_q[a][i]);
          end
          default: begin
            term_i[a][i] = 9'(tap_q[a][i]);
            term_q[a][i] = -9'(tap_i[a][i]);
          end
        endcase
      end
      for (int p = 0; p < 8; p++) begin
        pair_next_i[a][p] = 10'(term_i[a][2*p]) + 10'(term_i[a][2*p+1]);
        pair_next_q[a][p] = 10'(term_q[a][2*p]) + 10'(term_q[a][2*p+1]);
      end
    end
  end

  always_ff @(posedge work_clk) begin
    pair_i <= pair_next_i;
    pair_q <= pair_next_q;
  end

  // response sums
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      full_next_i[a] = '0;
      full_next_q[a] = '0;
      for (int p = 0; p < 8; p++) begin
        full_next_i[a] = full_next_i[a] + 13'(pair_i[a][p]);
        full_next_q[a] = full_next_q[a] + 13'(pair_q[a][p]);
      end
    end
  end

  always_ff @(posedge work_clk) begin
    full_i <= full_next_i;
    full_q <= full_next_q;
  end

  // shift search: flag s marks a part outside -128 << s to (128 << s) - 1
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 5; s++) begin
        part_flags[a][0][s] = (14'(full_i[a]) >= (14'sd128 <<< s)) || (14'(full_i[a]) < -(14'sd128 <<< s));
        part_flags[a][1][s] = (14'(full_q[a]) >= (14'sd128 <<< s)) || (14'(full_q[a]) < -(14'sd128 <<< s));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_flags <= '0;
    end else if (start) begin
      range_flags <= '0;
    end else if (token[4].valid && !token[4].write_pass) begin
      range_flags <= range_flags | part_flags[0][0] | part_flags[0][1] | part_flags[1][0] | part_flags[1][1];
    end
  end

  assign shift = 3'(range_flags[0]) + 3'(range_flags[1]) + 3'(range_flags[2]) + 3'(range_flags[3]) + 3'(range_flags[4]);

  // stored response
  always_ff @(posedge work_clk) begin
    for (int a = 0; a < 2; a++) begin
      beta_i[a] <= 8'(full_i[a] >>> shift);
      beta_q[a] <= 8'(full_q[a] >>> shift);
    end
  end

  // squares and response words
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      power_i[a] = beta_i[a] * beta_i[a];
      power_q[a] = beta_q[a] * beta_q[a];
    end
  end

  always_ff @(posedge work_clk) begin
    for (int a = 0; a < 2; a++) begin
      square[a][0] <= power_i[a][14:0];
      square[a][1] <= power_q[a][14:0];
      if (token[5].valid && !token[5].offset[0]) begin
        even_beta[a] <= {beta_q[a], beta_i[a]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else if (token[5].valid && token[5].write_pass && token[5].offset[0]) begin
      write_request <= 1'b1;
    end else if (write_grant) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (token[5].valid && token[5].write_pass && token[5].offset[0]) begin
      write_select <= token[5].code[0];
      write_address <= {parity, token[5].code[3:1], token[5].offset[4:1]};
      write_data <= {beta_q[1], beta_i[1], even_beta[1], beta_q[0], beta_i[0], even_beta[0]};
    end
  end

  // energy
  assign energy_next = (token[6].offset == 5'd0 ? 21'd0 : energy) + 21'(square[0][0]) + 21'(square[0][1]) + 21'(square[1][0]) + 21'(square[1][1]);

  always_ff @(posedge work_clk) begin
    if (token[6].valid && token[6].write_pass) begin
      energy <= energy_next;
    end
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= token[6].valid && token[6].write_pass && (token[6].offset == 5'd31);
    end
  end

  jd_top_divider u_divider (
    .clk        (work_clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .energy     (energy),
    .finish     (divide_finish),
    .gain       (divide_gain),
    .energy_out (divide_energy)
  );

  // gains and energies, shifted in by the builder and out by the link
  logic        results_shift;
  logic        results_clk;
  logic [36:0] results [16];

  assign results_shift = divide_finish || gain_pop;

  jd_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_shift),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    for (int i = 0; i < 15; i++) begin
      results[i] <= results[i+1];
    end
    results[15] <= {divide_energy, divide_gain};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_count <= '0;
      pushed <= '0;
    end else begin
      if (divide_finish) begin
        results_count <= results_count + 5'd1;
      end else if (gain_pop) begin
        results_count <= results_count - 5'd1;
      end
      if (state == IDLE) begin
        pushed <= '0;
      end else if (divide_finish) begin
        pushed <= pushed + 5'd1;
      end
    end
  end

  assign gain_head = results[0][15:0];
  assign energy_head = results[0][36:16];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(divide_finish && gain_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_request && token[5].valid && token[5].write_pass && token[5].offset[0]));
`endif

endmodule
