module jd_stage_response_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        engine_valid,
  input  logic [7:0]  engine_row,

  input  logic        input_valid,
  input  logic [7:0]  input_row,
  input  logic [63:0] input_data,
  output logic        input_grant,

  input  logic        output_valid,
  input  logic [7:0]  output_row,
  output logic        output_grant,

  output logic        enable,
  output logic        write,
  output logic [7:0]  address,
  output logic [63:0] write_data
);

  // the pass engine first, then the link writes, then forwarding reads
  assign input_grant = input_valid && !engine_valid;
  assign output_grant = output_valid && !engine_valid && !input_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= engine_valid || input_valid || output_valid;
      write <= input_grant;
    end
  end

  // address and data load only on a request
  logic address_clk;
  logic data_clk;

  jd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (engine_valid || input_valid || output_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  jd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (input_grant),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (engine_valid) begin
      address <= engine_row;
    end else if (input_valid) begin
      address <= input_row;
    end else begin
      address <= output_row;
    end
  end

  always_ff @(posedge data_clk) begin
    write_data <= input_data;
  end

endmodule
