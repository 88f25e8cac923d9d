module jd_top #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_last,
  input  logic [47:0] smp_data,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic        est_last,
  input  logic [31:0] est_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [63:0] sym_data,

  input  logic        pwr_off_req,
  output logic        pwr_off_ack,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // placeholder body: memories and stages at their final instance names
endmodule
