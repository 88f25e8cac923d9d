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
  input  logic [3:0]                    code,
  input  logic [3:0]                    total_code,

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

  // Code k's sum lives in ring k mod 4, and each ring turns only on its own
  // codes. A single ring of all 16 sums turned every step and drew 7.1 mW of
  // the partition's 61.4 mW on the workload.
  localparam int RINGS = 4;
  localparam int DEPTH = 16 / RINGS;

  logic               rotate;
  logic signed [30:0] head_real [RINGS];
  logic signed [30:0] head_imag [RINGS];
  logic signed [30:0] tail_real [RINGS];
  logic signed [30:0] tail_imag [RINGS];
  logic signed [30:0] next_real;
  logic signed [30:0] next_imag;

  assign rotate = add && last_part;
  assign next_real = (fresh ? 31'sd0 : head_real[code[1:0]]) + 31'(partial_real) + 31'(lane_sum_real);
  assign next_imag = (fresh ? 31'sd0 : head_imag[code[1:0]]) + 31'(partial_imag) + 31'(lane_sum_imag);

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    logic               ring_clk;
    logic signed [30:0] entry_real [DEPTH];
    logic signed [30:0] entry_imag [DEPTH];

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (rotate && code[1:0] == 2'(ring)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        entry_real[index] <= entry_real[index + 1];
        entry_imag[index] <= entry_imag[index + 1];
      end
      entry_real[DEPTH-1] <= next_real;
      entry_imag[DEPTH-1] <= next_imag;
    end

    assign head_real[ring] = entry_real[0];
    assign head_imag[ring] = entry_imag[0];
    assign tail_real[ring] = entry_real[DEPTH-1];
    assign tail_imag[ring] = entry_imag[DEPTH-1];
  end

  // the sum written one step earlier
  assign total_real = tail_real[total_code[1:0]];
  assign total_imag = tail_imag[total_code[1:0]];

endmodule
