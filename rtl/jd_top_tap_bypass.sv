module jd_top_tap_bypass (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        select_four,

  input  logic        stage2_valid,
  input  logic        stage2_last,
  input  logic [15:0] stage2_data,
  input  logic        stage4_valid,
  input  logic        stage4_last,
  input  logic [15:0] stage4_data,

  output logic        tap_valid,
  output logic        tap_last,
  output logic [15:0] tap_data
);

  // the last stage of the chain's mode drives the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_valid <= select_four ? stage4_valid : stage2_valid;
      tap_last <= select_four ? stage4_last : stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    tap_data <= select_four ? stage4_data : stage2_data;
  end

endmodule
