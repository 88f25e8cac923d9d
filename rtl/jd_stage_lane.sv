module jd_stage_lane #(
  parameter int PARTS = 1
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     active,

  input  logic [15:0]              beta,
  input  logic [17:0]              decision,
  input  logic [31:0]              chip,

  input  logic                     accumulate,
  input  logic                     fresh,
  input  logic                     part,

  output logic [PARTS-1:0][41:0]   regeneration,
  output logic signed [24:0]       matched_real,
  output logic signed [24:0]       matched_imag
);

  logic lane_clk;

  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  logic signed [7:0]  beta_real;
  logic signed [7:0]  beta_imag;
  logic signed [7:0]  delayed_real;
  logic signed [7:0]  delayed_imag;
  logic signed [8:0]  decision_real;
  logic signed [8:0]  decision_imag;
  logic signed [15:0] chip_real;
  logic signed [15:0] chip_imag;

  assign decision_real = decision[8:0];
  assign decision_imag = decision[17:9];
  assign chip_real = chip[15:0];
  assign chip_imag = chip[31:16];

  // c3: response value
  always_ff @(posedge lane_clk) begin
    beta_real <= beta[7:0];
    beta_imag <= beta[15:8];
  end

  // c3: regeneration products, and the value again for the matched filter
  logic signed [15:0] regen_rr;
  logic signed [15:0] regen_ii;
  logic signed [15:0] regen_ri;
  logic signed [15:0] regen_ir;

  always_ff @(posedge lane_clk) begin
    regen_rr <= 16'(decision_real) * 16'(beta_real);
    regen_ii <= 16'(decision_imag) * 16'(beta_imag);
    regen_ri <= 16'(decision_real) * 16'(beta_imag);
    regen_ir <= 16'(decision_imag) * 16'(beta_real);
    delayed_real <= beta_real;
    delayed_imag <= beta_imag;
  end

  // c4: regeneration sums of the pair, one per part
  logic signed [16:0] regen_real;
  logic signed [16:0] regen_imag;

  assign regen_real = 17'(regen_rr) - 17'(regen_ii);
  assign regen_imag = 17'(regen_ri) + 17'(regen_ir);

  for (genvar index = 0; index < PARTS; index++) begin : g_sum
    logic signed [20:0] sum_real;
    logic signed [20:0] sum_imag;

    logic sum_clk;

    jd_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (accumulate && part == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_real <= (fresh ? 21'sd0 : sum_real) + 21'(regen_real);
      sum_imag <= (fresh ? 21'sd0 : sum_imag) + 21'(regen_imag);
    end

    assign regeneration[index] = {sum_imag, sum_real};
  end

  // c4: matched-filter products with the conjugate response
  logic signed [23:0] match_rr;
  logic signed [23:0] match_ii;
  logic signed [23:0] match_ri;
  logic signed [23:0] match_ir;

  always_ff @(posedge lane_clk) begin
    match_rr <= 24'(delayed_real) * 24'(chip_real);
    match_ii <= 24'(delayed_imag) * 24'(chip_imag);
    match_ri <= 24'(delayed_real) * 24'(chip_imag);
    match_ir <= 24'(delayed_imag) * 24'(chip_real);
  end

  // c5: complex sums
  always_ff @(posedge lane_clk) begin
    matched_real <= 25'(match_rr) + 25'(match_ii);
    matched_imag <= 25'(match_ri) - 25'(match_ir);
  end

endmodule
