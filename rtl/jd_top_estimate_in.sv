module jd_top_estimate_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic        est_last,
  input  logic [31:0] est_data,

  input  logic        snapshot_idle,
  output logic        snapshot_start,
  input  logic        builder_done,
  output logic        field_complete,
  output logic [15:0] active_mask,

  output logic        estimate_write,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  output logic        framing_error
);

  localparam int WORDS = 257;

  logic        valid_q;
  logic        last_q;
  logic [31:0] data_q;
  logic        ready_q;
  logic        fire;
  logic [8:0]  word_count;
  logic [9:0]  words_taken;
  logic        field_end;
  logic        header_ok;
  logic        ready_next;

  // pin capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= est_valid;
      ready_q <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= est_last;
    data_q <= est_data;
  end

  assign fire = valid_q & ready_q;
  assign field_end = fire && (word_count == 9'(WORDS - 1));

  // a header only moves while the snapshot handshake is idle
  assign words_taken = 10'(word_count) + 10'(fire) + 10'(est_ready);
  assign header_ok = (words_taken != 10'd0) || snapshot_idle;
  assign ready_next = !field_complete && (words_taken < 10'(WORDS)) && header_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
      word_count <= '0;
      field_complete <= 1'b0;
      snapshot_start <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      est_ready <= ready_next;
      snapshot_start <= fire && (word_count == 9'd0);
      framing_error <= fire && (last_q != (word_count == 9'(WORDS - 1)));
      if (field_end) begin
        word_count <= '0;
      end else if (fire) begin
        word_count <= word_count + 9'd1;
      end
      if (field_end) begin
        field_complete <= 1'b1;
      end else if (builder_done) begin
        field_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && (word_count == 9'd0)) begin
      active_mask <= data_q[15:0];
    end
  end

  // estimate word 1 + 16k + m lands at row 16k + m
  assign estimate_write = fire && (word_count != 9'd0);
  assign write_address = 8'(word_count - 9'd1);
  assign write_data = data_q;

endmodule
