module jd_top_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic        tap_last,
  input  logic [15:0] tap_data,
  input  logic [5:0]  shift_by_parity,
  output logic        tap_done,

  output logic [1:0]  buffer_enable,
  output logic [1:0]  buffer_write,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [63:0] sym_data,

  output logic [1:0]  credit_return,
  output logic        field_sent
);

  localparam int WORDS = 176;

  // beat position: window, code, part
  logic        tap_parity;
  logic        part;
  logic [3:0]  code;
  logic [4:0]  window;
  logic [2:0]  shift;
  logic signed [26:0] scaled;
  logic [15:0] symbol;
  logic [7:0]  code_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_parity <= 1'b0;
      part <= 1'b0;
      code <= '0;
      window <= '0;
    end else if (tap_valid) begin
      part <= ~part;
      if (part) begin
        code <= code + 4'd1;
        if (code == 4'd15) begin
          window <= window + 5'd1;
        end
      end
      if (tap_last) begin
        tap_parity <= ~tap_parity;
        part <= 1'b0;
        code <= '0;
        window <= '0;
      end
    end
  end

  // soft symbol: sat16(z << 2 shift)
  assign shift = tap_parity ? shift_by_parity[5:3] : shift_by_parity[2:0];
  assign scaled = 27'(signed'(tap_data)) <<< {shift, 1'b0};
  assign code_row = {code, 3'd0} + {3'd0, code, 1'b0} + {4'd0, code};

  always_comb begin
    if (scaled > 27'sd32767) begin
      symbol = 16'h7fff;
    end else if (scaled < -27'sd32768) begin
      symbol = 16'h8000;
    end else begin
      symbol = scaled[15:0];
    end
  end

  logic        store_valid;
  logic        store_last;
  logic        store_parity;
  logic [7:0]  store_row;
  logic [1:0]  store_lane;
  logic [15:0] store_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_last <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      store_valid <= tap_valid;
      store_last <= tap_valid && tap_last;
      tap_done <= store_valid && store_last;
    end
  end

  // word 11k + n/2 holds windows 2m and 2m+1 of code k
  always_ff @(posedge clk) begin
    store_parity <= tap_parity;
    store_row <= code_row + {4'd0, window[4:1]};
    store_lane <= {window[0], part};
    store_symbol <= symbol;
  end

  // full halves, in field order
  logic [1:0]  half_full;
  logic        send_parity;
  logic [7:0]  read_count;
  logic        reading;
  logic        room;
  logic [1:0]  read_delay;
  logic [1:0]  last_delay;
  logic [2:0]  fifo_count;
  logic [64:0] fifo_in;
  logic [64:0] fifo_head;
  logic        moved;

  // sym_ready is used unregistered: the sender must know at the edge whether
  // its word moved, or it would repeat or drop a word
  assign moved = sym_valid && sym_ready;
  assign room = (3'(fifo_count) + 3'(read_delay[0]) + 3'(read_delay[1])) < 3'd4;
  assign reading = half_full[send_parity] && (read_count != 8'(WORDS)) && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      send_parity <= 1'b0;
      read_count <= '0;
      read_delay <= '0;
      last_delay <= '0;
      credit_return <= '0;
      field_sent <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], reading};
      last_delay <= {last_delay[0], reading && (read_count == 8'(WORDS - 1))};
      credit_return <= '0;
      field_sent <= 1'b0;
      if (reading) begin
        read_count <= read_count + 8'd1;
      end
      for (int p = 0; p < 2; p++) begin
        if (store_valid && store_last && (store_parity == p[0])) begin
          half_full[p] <= 1'b1;
        end else if (moved && sym_last && (send_parity == p[0])) begin
          half_full[p] <= 1'b0;
        end
      end
      if (moved && sym_last) begin
        send_parity <= ~send_parity;
        read_count <= '0;
        credit_return[send_parity] <= 1'b1;
        field_sent <= 1'b1;
      end
    end
  end

  // buffer ports: the tap writes one half while the other is read
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      buffer_write[s] = store_valid && (store_parity == s[0]);
      buffer_enable[s] = buffer_write[s] || (reading && (send_parity == s[0]));
    end
  end

  assign write_address = store_row;
  assign write_data = {4{store_symbol}};
  assign write_mask = 64'hffff << {store_lane, 4'd0};
  assign read_address = read_count;

  always_comb begin
    fifo_in[64] = last_delay[1];
    fifo_in[63:0] = send_parity ? read_data1 : read_data0;
  end

  jd_top_word_fifo #(
    .WIDTH (65),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_delay[1]),
    .push_data  (fifo_in),
    .pop        (moved),
    .head_valid (sym_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  assign sym_last = fifo_head[64];
  assign sym_data = fifo_head[63:0];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(store_valid && reading && (store_parity == send_parity)));
`endif

endmodule
