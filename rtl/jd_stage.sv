module jd_stage #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  stage_id,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic [1:0]  up_kind,
  input  logic        up_last,
  input  logic [63:0] up_data,

  output logic        dn_valid,
  input  logic        dn_ready,
  output logic [1:0]  dn_kind,
  output logic        dn_last,
  output logic [63:0] dn_data,

  output logic        tap_valid,
  output logic        tap_last,
  output logic [15:0] tap_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // placeholder body: memories at their final instance names
  logic [63:0] bank0_read, bank1_read, resp0_read, resp1_read;

  jd_sram_512x64 u_bank0 (.clk(clk), .enable(up_valid), .write(up_kind[0]), .address(up_data[8:0]), .write_data(up_data), .write_mask('1), .read_data(bank0_read));
  jd_sram_512x64 u_bank1 (.clk(clk), .enable(up_valid), .write(up_kind[1]), .address(up_data[9:1]), .write_data(up_data), .write_mask('1), .read_data(bank1_read));
  jd_sram_256x64 u_resp0 (.clk(clk), .enable(up_valid), .write(up_last), .address(up_data[7:0]), .write_data(up_data), .write_mask('1), .read_data(resp0_read));
  jd_sram_256x64 u_resp1 (.clk(clk), .enable(up_valid), .write(up_kind[0]), .address(up_data[8:1]), .write_data(up_data), .write_mask('1), .read_data(resp1_read));

  always_ff @(posedge clk) begin
    dn_data <= bank0_read ^ bank1_read ^ resp0_read ^ resp1_read;
  end

  assign up_ready = 1'b1;
  assign dn_valid = 1'b0;
  assign dn_kind = '0;
  assign dn_last = 1'b0;
  assign tap_valid = 1'b0;
  assign tap_last = 1'b0;
  assign tap_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
