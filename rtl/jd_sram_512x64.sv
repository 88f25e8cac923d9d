module jd_sram_512x64 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write,
  input  logic [8:0]      address,
  input  logic [63:0]     write_data,
  input  logic [63:0]     write_mask,
  output logic [63:0]     read_data
);

  logic [63:0] macro_dout;

  // bist port unused, a_dly high as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // capture at the macro pins, on the cycle after a read only; the read is
  // 6.7 ns at the slow corner
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_issued <= enable && !write;
  end

  jd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

endmodule
