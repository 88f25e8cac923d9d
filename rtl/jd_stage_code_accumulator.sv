module jd_stage_code_accumulator #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic signed [LANES-1:0][24:0] lane_real,
  input  logic signed [LANES-1:0][24:0] lane_imag,
  input  logic                          add,
  input  logic                          last_part,
  input  logic                          fresh,

  output logic signed [30:0]            total_real,
  output logic signed [30:0]            total_imag
);

  localparam int PARTS = 4 / LANES;

  logic signed [26:0] lane_sum_real;
  logic signed [26:0] lane_sum_imag;

  always_comb begin
    lane_sum_real = '0;
    lane_sum_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_real = lane_sum_real + 27'(signed'(lane_real[lane]));
      lane_sum_imag = lane_sum_imag + 27'(signed'(lane_imag[lane]));
    end
  end

  // first part of a code in the two-lane build
  logic signed [26:0] partial_real;
  logic signed [26:0] partial_imag;

  if (PARTS == 2) begin : g_partial
    always_ff @(posedge clk) begin
      if (add && !last_part) begin
        partial_real <= lane_sum_real;
        partial_imag <= lane_sum_imag;
      end
    end
  end else begin : g_no_partial
    assign partial_real = '0;
    assign partial_imag = '0;
  end

  // ring of the 16 code sums, head is the code in turn
  logic rotate;
  logic ring_clk;
  logic signed [30:0] ring_real [16];
  logic signed [30:0] ring_imag [16];
  logic signed [30:0] next_real;
  logic signed [30:0] next_imag;

  assign rotate = add && last_part;
  assign next_real = (fresh ? 31'sd0 : ring_real[0]) + 31'(partial_real) + 31'(lane_sum_real);
  assign next_imag = (fresh ? 31'sd0 : ring_imag[0]) + 31'(partial_imag) + 31'(lane_sum_imag);

  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 15; index++) begin
      ring_real[index] <= ring_real[index + 1];
      ring_imag[index] <= ring_imag[index + 1];
    end
    ring_real[15] <= next_real;
    ring_imag[15] <= next_imag;
  end

  assign total_real = ring_real[15];
  assign total_imag = ring_imag[15];

endmodule
