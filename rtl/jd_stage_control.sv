module jd_stage_control #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            next_full,
  input  logic            next_parity,
  input  logic [4:0]      next_window,

  output logic [8:0]      step_valid,
  output logic [8:0]      step_parity,
  output logic [8:0][4:0] step_pass,
  output logic [8:0][3:0] step_pair,
  output logic [8:0][3:0] step_code,
  output logic [8:0]      step_part,

  output logic            response_valid,
  output logic            response_select,
  output logic [7:0]      response_row,

  output logic            chip_read_valid,
  output logic            chip_read_parity,
  output logic [8:0]      chip_read_address,

  input  logic [63:0]     bank0_read_data,
  input  logic [63:0]     bank1_read_data,
  output logic [63:0]     chip_even,
  output logic [63:0]     chip_odd,

  output logic            engine_busy,
  output logic            engine_parity
);

  localparam int PARTS = 4 / LANES;

  logic       running;
  logic [4:0] pass_index;
  logic       pass_parity;
  logic [3:0] pair;
  logic [3:0] code;
  logic       part;

  logic last_part;
  logic last_step;
  logic drained;
  logic start;
  logic first_slot;
  logic second_slot;

  assign last_part = (PARTS == 1) || part;
  assign last_step = pair == 4'd15 && code == 4'd15 && last_part;
  assign drained = step_valid == '0;
  assign start = next_full && (running ? last_step : drained);

  // step counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass_index <= 5'd22;
      pass_parity <= 1'b0;
      pair <= '0;
      code <= '0;
      part <= 1'b0;
    end else begin
      if (running && !last_part) begin
        part <= 1'b1;
      end else if (running) begin
        part <= 1'b0;
        code <= code + 1'b1;
        if (code == 4'd15) begin
          pair <= pair + 1'b1;
        end
      end

      if (start) begin
        running <= 1'b1;
        pass_index <= next_window;
        pass_parity <= next_parity;
      end else if (last_step) begin
        running <= 1'b0;
      end
    end
  end

  assign engine_busy = running || pass_index != 5'd22;
  assign engine_parity = pass_parity;

  // step descriptors c0 to c8
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[7:0], running};
    end
  end

  always_ff @(posedge clk) begin
    step_parity <= {step_parity[7:0], pass_parity};
    step_pass <= {step_pass[7:0], pass_index};
    step_pair <= {step_pair[7:0], pair};
    step_code <= {step_code[7:0], code};
    step_part <= {step_part[7:0], part};
  end

  // response read, alternating between the even and odd code memories
  assign response_valid = running;
  assign response_select = code[0];
  assign response_row = {pass_parity, code[3:1], pair};

  // residual chips of window p-1 for the matched filter
  if (PARTS == 1) begin : g_slot_four
    assign first_slot = code == 4'd0;
    assign second_slot = code == 4'd1;
  end else begin : g_slot_two
    assign first_slot = code == 4'd0 && !part;
    assign second_slot = code == 4'd0 && part;
  end

  assign chip_read_valid = running && pass_index != 5'd0 && (first_slot || (second_slot && pair != 4'd15));
  assign chip_read_parity = pass_parity;
  assign chip_read_address = {pass_index - 5'd1, 4'd0} + {4'd0, pair, second_slot};

  logic        stage2_matched;
  logic        stage2_first;
  logic        stage2_second;
  logic [63:0] chip_data;
  logic [63:0] chip_first;

  assign stage2_matched = step_valid[2] && step_pass[2] != 5'd0;
  assign chip_data = step_parity[2] ? bank1_read_data : bank0_read_data;

  if (PARTS == 1) begin : g_stage_four
    assign stage2_first = step_code[2] == 4'd0;
    assign stage2_second = step_code[2] == 4'd1;
  end else begin : g_stage_two
    assign stage2_first = step_code[2] == 4'd0 && !step_part[2];
    assign stage2_second = step_code[2] == 4'd0 && step_part[2];
  end

  logic first_clk;
  logic pair_clk;

  jd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (stage2_matched && stage2_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  jd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage2_matched && stage2_second),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge first_clk) begin
    chip_first <= chip_data;
  end

  // offset 31 lies outside the response, so its chip is zero
  always_ff @(posedge pair_clk) begin
    chip_even <= chip_first;
    chip_odd <= step_pair[2] == 4'd15 ? '0 : chip_data;
  end

endmodule
