module jd_top_stat_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        pop,
  input  logic [31:0] data_in,
  output logic [31:0] head,
  output logic [4:0]  count
);

  logic [31:0] entry [16];
  logic        shift_clk;

  // a push fills from empty and a pop drains from full, so both are one shift
  jd_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int i = 0; i < 15; i++) begin
      entry[i] <= entry[i+1];
    end
    entry[15] <= data_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push) begin
      count <= count + 5'd1;
    end else if (pop) begin
      count <= count - 5'd1;
    end
  end

  assign head = entry[0];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && pop));
`endif

endmodule
