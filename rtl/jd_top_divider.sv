module jd_top_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [20:0] energy,

  output logic        finish,
  output logic [15:0] gain,
  output logic [20:0] energy_out
);

  logic [4:0]  step_count;
  logic [20:0] remainder;
  logic [21:0] doubled;
  logic [15:0] quotient;
  logic        saturate;
  logic        fits;

  // 2^28 = 4096 * 2^16, so the 16 quotient bits start from a remainder of 4096
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, energy_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      finish <= 1'b0;
    end else begin
      finish <= (step_count == 5'd1);
      if (start) begin
        step_count <= 5'd16;
      end else if (step_count != 5'd0) begin
        step_count <= step_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      energy_out <= energy;
      remainder <= 21'd4096;
      saturate <= (energy <= 21'd4096);
    end else if (step_count != 5'd0) begin
      remainder <= fits ? 21'(doubled - {1'b0, energy_out}) : doubled[20:0];
      quotient <= {quotient[14:0], fits};
    end
  end

  // an energy of 4096 or less, zero included, gives the ceiling
  assign gain = saturate ? 16'hffff : quotient;

endmodule
