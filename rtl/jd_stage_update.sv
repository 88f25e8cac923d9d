module jd_stage_update #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic [8:0]      step_valid,
  input  logic [8:0]      step_parity,
  input  logic [8:0][4:0] step_pass,
  input  logic [8:0][3:0] step_pair,
  input  logic [8:0][3:0] step_code,
  input  logic [8:0]      step_part,
  input  logic [1:0][2:0] shift,

  input  logic [3:0][41:0] regeneration,
  input  logic [63:0]     bank0_read_data,
  input  logic [63:0]     bank1_read_data,

  output logic            request_valid,
  output logic            request_write,
  output logic            request_parity,
  output logic [8:0]      request_address,
  output logic [63:0]     request_data,

  output logic            saturated,
  output logic            chips_final,
  output logic            chips_final_parity,

  input  logic [1:0]      bank_enable,
  input  logic [1:0]      bank_write,
  input  logic [1:0][8:0] bank_address
);

  localparam int PARTS = 4 / LANES;

  // last step of a pair in a regeneration pass, per pipeline stage
  logic [8:0] update;
  logic [8:0] second_chip;
  logic [8:0][8:0] chip_address;

  for (genvar stage = 0; stage < 9; stage++) begin : g_stage
    assign update[stage] = step_valid[stage] && step_pass[stage] <= 5'd21 && step_code[stage] == 4'd15 && (PARTS == 1 || step_part[stage]);
    assign second_chip[stage] = update[stage] && step_pair[stage] != 4'd15;
    assign chip_address[stage] = {step_pass[stage], 4'd0} + {4'd0, step_pair[stage], 1'b0};
  end

  // c5: sums of the pair, held while the next pair accumulates
  logic        hold_clk;
  logic [3:0][41:0] hold;

  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (update[5]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= regeneration;
  end

  // cycle 2: subtract R >>> (6 - shift), chip 2q at c6 and chip 2q+1 at c7
  logic [63:0]        residual;
  logic               odd_chip;
  logic               parity;
  logic [2:0]         right_shift;
  logic [83:0]        chip_sums;
  logic signed [20:0] difference [4];

  assign odd_chip = second_chip[7];
  assign parity = odd_chip ? step_parity[7] : step_parity[6];
  assign residual = parity ? bank1_read_data : bank0_read_data;
  assign right_shift = 3'd6 - shift[parity];
  assign chip_sums = odd_chip ? {hold[3], hold[1]} : {hold[2], hold[0]};

  logic difference_clk;

  jd_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (update[6] || second_chip[7]),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int part = 0; part < 4; part++) begin
      difference[part] <= 21'(signed'(residual[16*part +: 16])) - (signed'(chip_sums[21*part +: 21]) >>> right_shift);
    end
  end

  // cycle 3: saturate into the write request
  logic [63:0] saturated_word;
  logic [3:0]  clipped;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      clipped[part] = difference[part] > 21'sd32767 || difference[part] < -21'sd32768;
      if (difference[part] > 21'sd32767) begin
        saturated_word[16*part +: 16] = 16'h7fff;
      end else if (difference[part] < -21'sd32768) begin
        saturated_word[16*part +: 16] = 16'h8000;
      end else begin
        saturated_word[16*part +: 16] = difference[part][15:0];
      end
    end
  end

  // engine requests: read 2q at c4, read 2q+1 at c5, write 2q at c8, write 2q+1 at c9
  always_comb begin
    request_valid = update[3] || second_chip[4] || update[7] || second_chip[8];
    request_write = update[7] || second_chip[8];
    request_data = saturated_word;
    if (update[3]) begin
      request_parity = step_parity[3];
      request_address = chip_address[3];
    end else if (second_chip[4]) begin
      request_parity = step_parity[4];
      request_address = chip_address[4] + 9'd1;
    end else if (update[7]) begin
      request_parity = step_parity[7];
      request_address = chip_address[7];
    end else begin
      request_parity = step_parity[8];
      request_address = chip_address[8] + 9'd1;
    end
  end

  assign saturated = request_write && clipped != '0;

  // chips 16p to 16p+15 are final after pair 7, chips 336 to 366 after pair 15
  assign chips_final = (second_chip[8] && step_pair[8] == 4'd7 && step_pass[8] != 5'd21) || (update[7] && step_pair[7] == 4'd15 && step_pass[7] == 5'd21);
  assign chips_final_parity = update[7] ? step_parity[7] : step_parity[8];

  // no read of a row while its update is in flight
  logic [1:0] read_conflict;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_conflict[bank] = 1'b0;
      for (int stage = 5; stage < 8; stage++) begin
        if (update[stage] && step_parity[stage] == 1'(bank) && bank_address[bank] == chip_address[stage]) begin
          read_conflict[bank] = 1'b1;
        end
      end
      for (int stage = 6; stage < 9; stage++) begin
        if (second_chip[stage] && step_parity[stage] == 1'(bank) && bank_address[bank] == chip_address[stage] + 9'd1) begin
          read_conflict[bank] = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(bank_enable[0] && !bank_write[0] && read_conflict[0]));
  assert property (@(posedge clk) disable iff (!reset_n) !(bank_enable[1] && !bank_write[1] && read_conflict[1]));

endmodule
