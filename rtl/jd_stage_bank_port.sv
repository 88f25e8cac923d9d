module jd_stage_bank_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        engine_valid,
  input  logic        engine_write,
  input  logic [8:0]  engine_address,
  input  logic [63:0] engine_data,

  input  logic        statistic_valid,
  input  logic [8:0]  statistic_address,
  input  logic [63:0] statistic_data,
  output logic        statistic_grant,

  input  logic        decision_valid,
  input  logic [8:0]  decision_address,
  output logic        decision_grant,

  input  logic        output_valid,
  input  logic [8:0]  output_address,
  output logic        output_grant,

  input  logic        input_valid,
  input  logic [8:0]  input_address,
  input  logic [63:0] input_data,
  output logic        input_grant,

  output logic        enable,
  output logic        write,
  output logic [8:0]  address,
  output logic [63:0] write_data
);

  // fixed priority, the pass engine never waits
  assign statistic_grant = statistic_valid && !engine_valid;
  assign decision_grant = decision_valid && !engine_valid && !statistic_valid;
  assign output_grant = output_valid && !engine_valid && !statistic_valid && !decision_valid;
  assign input_grant = input_valid && !engine_valid && !statistic_valid && !decision_valid && !output_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= engine_valid || statistic_valid || decision_valid || output_valid || input_valid;
      write <= engine_valid ? engine_write : (statistic_valid || input_grant);
    end
  end

  // address and data load only on a request
  logic address_clk;
  logic data_clk;

  jd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (engine_valid || statistic_valid || decision_valid || output_valid || input_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  jd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (engine_valid || statistic_valid || input_grant),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (engine_valid) begin
      address <= engine_address;
    end else if (statistic_valid) begin
      address <= statistic_address;
    end else if (decision_valid) begin
      address <= decision_address;
    end else if (output_valid) begin
      address <= output_address;
    end else begin
      address <= input_address;
    end
  end

  always_ff @(posedge data_clk) begin
    if (engine_valid) begin
      write_data <= engine_data;
    end else if (statistic_valid) begin
      write_data <= statistic_data;
    end else begin
      write_data <= input_data;
    end
  end

endmodule
