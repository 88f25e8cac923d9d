module jd_stage_statistic (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   entry_valid,
  input  logic                   entry_parity,
  input  logic [4:0]             entry_pass,
  input  logic [3:0]             entry_code,
  input  logic signed [30:0]     total_real,
  input  logic signed [30:0]     total_imag,
  input  logic [15:0]            soft_decision,
  input  logic [1:0][20:0]       energy,
  output logic [1:0]             energy_rotate,
  input  logic [1:0][2:0]        shift,

  output logic                   write_valid,
  output logic                   write_parity,
  output logic [8:0]             write_address,
  output logic [63:0]            write_data,
  input  logic                   write_grant,

  output logic                   window_done,
  output logic                   window_done_parity
);

  // capture the finished sum of code k, with E*t
  logic               captured_valid;
  logic               captured_parity;
  logic [8:0]         captured_address;
  logic signed [30:0] captured_total_real;
  logic signed [30:0] captured_total_imag;
  logic [15:0]        captured_soft;
  logic [2:0]         captured_shift;
  logic signed [28:0] captured_energy_real;
  logic signed [28:0] captured_energy_imag;
  logic [2:0]         window;
  logic [20:0]        code_energy;

  assign window = 3'(entry_pass - 5'd1);
  assign code_energy = energy[entry_parity];
  assign energy_rotate[0] = entry_valid && !entry_parity;
  assign energy_rotate[1] = entry_valid && entry_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= entry_valid;
    end
  end

  // the capture and sum registers load only behind a valid entry
  logic captured_clk;
  logic summed_clk;

  jd_clock_gate u_captured_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (captured_clk)
  );

  jd_clock_gate u_summed_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (summed_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_parity <= entry_parity;
    captured_address <= {2'b11, window, entry_code};
    captured_total_real <= total_real;
    captured_total_imag <= total_imag;
    captured_soft <= soft_decision;
    captured_shift <= shift[entry_parity];
    captured_energy_real <= 29'(signed'({1'b0, code_energy})) * 29'(signed'(soft_decision[7:0]));
    captured_energy_imag <= 29'(signed'({1'b0, code_energy})) * 29'(signed'(soft_decision[15:8]));
  end

  // (acc << 6) + (E*t << shift) is 2^shift times (acc << (6 - shift)) + E*t,
  // so the shift right by 11 + shift becomes a fixed one, taken here
  logic               summed_valid;
  logic               summed_parity;
  logic [8:0]         summed_address;
  logic [15:0]        summed_soft;
  logic signed [26:0] summed_real;
  logic signed [26:0] summed_imag;
  logic [2:0]         left_shift;

  assign left_shift = 3'd6 - captured_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      summed_valid <= 1'b0;
    end else begin
      summed_valid <= captured_valid;
    end
  end

  always_ff @(posedge summed_clk) begin
    summed_parity <= captured_parity;
    summed_address <= captured_address;
    summed_soft <= captured_soft;
    summed_real <= 27'(((38'(captured_total_real) <<< left_shift) + 38'(captured_energy_real)) >>> 11);
    summed_imag <= 27'(((38'(captured_total_imag) <<< left_shift) + 38'(captured_energy_imag)) >>> 11);
  end

  // saturate, queue for the bank
  logic [15:0] statistic_real;
  logic [15:0] statistic_imag;

  always_comb begin
    if (summed_real > 27'sd32767) begin
      statistic_real = 16'h7fff;
    end else if (summed_real < -27'sd32768) begin
      statistic_real = 16'h8000;
    end else begin
      statistic_real = summed_real[15:0];
    end
    if (summed_imag > 27'sd32767) begin
      statistic_imag = 16'h7fff;
    end else if (summed_imag < -27'sd32768) begin
      statistic_imag = 16'h8000;
    end else begin
      statistic_imag = summed_imag[15:0];
    end
  end

  // the last pair ends one code a cycle while the next pass already uses the bank
  logic [57:0] queue_head;
  logic [3:0]  queue_count;

  jd_stage_fifo #(
    .WIDTH        (58),
    .DEPTH        (8),
    .POINTER_BITS (3)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (summed_valid),
    .push_data ({summed_parity, summed_address, summed_soft, statistic_imag, statistic_real}),
    .pop       (write_valid && write_grant),
    .head_data (queue_head),
    .count     (queue_count)
  );

  assign write_valid = queue_count != '0;
  assign write_parity = queue_head[57];
  assign write_address = queue_head[56:48];
  assign write_data = {16'd0, queue_head[47:0]};

  assign window_done = write_valid && write_grant && write_address[3:0] == 4'd15;
  assign window_done_parity = write_parity;

endmodule
