module jd_top_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_last,
  input  logic [47:0] smp_data,

  input  logic [1:0]  bank_release,
  output logic [1:0]  bank_full,

  output logic [1:0]  bank_write,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  output logic        framing_error
);

  localparam int CHIPS = 367;

  logic        valid_q;
  logic        last_q;
  logic [47:0] data_q;
  logic        ready_q;
  logic        fire;
  logic [8:0]  word_count;
  logic [9:0]  words_taken;
  logic        bank;
  logic        field_end;
  logic        ready_next;

  // pin capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      ready_q <= smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= smp_last;
    data_q <= smp_data;
  end

  assign fire = valid_q & ready_q;
  assign field_end = fire && (word_count == 9'(CHIPS - 1));

  // ready is decided two words ahead, counting the word that may move now
  assign words_taken = 10'(word_count) + 10'(fire) + 10'(smp_ready);
  assign ready_next = !bank_full[bank] && (words_taken < 10'(CHIPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      word_count <= '0;
      bank <= 1'b0;
      bank_full <= '0;
      framing_error <= 1'b0;
    end else begin
      smp_ready <= ready_next;
      framing_error <= fire && (last_q != (word_count == 9'(CHIPS - 1)));
      if (field_end) begin
        word_count <= '0;
        bank <= ~bank;
      end else if (fire) begin
        word_count <= word_count + 9'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (field_end && (bank == b[0])) begin
          bank_full[b] <= 1'b1;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // bank write
  assign bank_write[0] = fire & ~bank;
  assign bank_write[1] = fire & bank;
  assign write_address = word_count;
  assign write_data = {16'd0, data_q};

endmodule
