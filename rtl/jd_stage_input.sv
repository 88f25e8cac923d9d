module jd_stage_input (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   up_valid,
  output logic                   up_ready,
  input  logic [1:0]             up_kind,
  input  logic                   up_last,
  input  logic [63:0]            up_data,

  output logic [1:0][52:0]       header,
  output logic [1:0][15:0]       gain,
  output logic [1:0][20:0]       energy,
  input  logic [1:0]             gain_rotate,
  input  logic [1:0]             energy_rotate,

  output logic [1:0]             input_count,
  output logic [1:0]             slot_parity,
  output logic [1:0]             responses_complete,
  output logic [1:0][4:0]        windows_received,
  output logic [1:0]             field_start,

  input  logic [1:0]             output_count,
  input  logic [4:0]             windows_sent,

  output logic                   bank_valid,
  output logic                   bank_parity,
  output logic [8:0]             bank_address,
  output logic [63:0]            bank_data,
  input  logic                   bank_grant,

  output logic                   response_valid,
  output logic                   response_select,
  output logic [7:0]             response_row,
  output logic [63:0]            response_data,
  input  logic                   response_grant
);

  localparam int DEPTH = 4;

  // port capture
  logic        capture_valid;
  logic [1:0]  capture_kind;
  logic        capture_last;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= up_valid && up_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_kind <= up_kind;
    capture_last <= up_last;
    capture_data <= up_data;
  end

  // link FIFO in front of the memories
  logic [66:0] head;
  logic [2:0]  fill;
  logic        pop;
  logic        head_valid;
  logic [1:0]  kind;
  logic        last;
  logic [63:0] data;

  jd_stage_fifo #(
    .WIDTH        (67),
    .DEPTH        (DEPTH),
    .POINTER_BITS (2)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (capture_valid),
    .push_data ({capture_kind, capture_last, capture_data}),
    .pop       (pop),
    .head_data (head),
    .count     (fill)
  );

  assign head_valid = fill != '0;
  assign kind = head[66:65];
  assign last = head[64];
  assign data = head[63:0];

  // ready stays high only with room for the captured word and one more
  logic [2:0] fill_next;

  assign fill_next = fill + 3'(capture_valid) - 3'(pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      up_ready <= 1'b0;
    end else begin
      up_ready <= fill_next + 3'(up_valid && up_ready) < 3'(DEPTH);
    end
  end

  // field position
  logic       in_field;
  logic       parity;
  logic [8:0] response_index;
  logic [8:0] chip_index;
  logic [4:0] window;
  logic [3:0] code;
  logic [1:0] fields_held;
  logic       header_free;
  logic       window_free;
  logic       take_header;
  logic       take_gain;
  logic       take_chip;
  logic       take_statistic;

  assign fields_held = input_count - output_count;
  assign header_free = fields_held == 2'd0 || (fields_held == 2'd1 && slot_parity[output_count[0]] != data[52]);

  // a statistic row is reused eight windows later, once the output has sent it
  assign window_free = window < (fields_held == 2'd1 ? windows_sent : 5'd0) + 5'd8;

  assign take_header = head_valid && kind == 2'd0 && !in_field && header_free;
  assign take_gain = bank_valid && bank_grant && kind == 2'd1;
  assign take_chip = bank_valid && bank_grant && kind == 2'd2;
  assign take_statistic = bank_valid && bank_grant && kind == 2'd3;
  assign pop = take_header || (response_valid && response_grant) || (bank_valid && bank_grant);

  assign response_valid = head_valid && kind == 2'd1 && !response_index[8];
  assign response_select = response_index[4];
  assign response_row = {parity, response_index[7:5], response_index[3:0]};
  assign response_data = data;

  // gains also go to the free rows 368 to 383, from where the output forwards them
  assign bank_valid = head_valid && ((kind == 2'd1 && response_index[8]) || kind == 2'd2 || (kind == 2'd3 && window_free));
  assign bank_parity = parity;

  always_comb begin
    case (kind)
      2'd1: bank_address = {5'b10111, response_index[3:0]};
      2'd2: bank_address = chip_index;
      default: bank_address = {2'b11, window[2:0], code};
    endcase
  end

  assign bank_data = data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_field <= 1'b0;
      parity <= 1'b0;
      input_count <= '0;
      slot_parity <= '0;
      response_index <= '0;
      chip_index <= '0;
      window <= '0;
      code <= '0;
      responses_complete <= '0;
      windows_received <= '0;
    end else begin
      if (take_header) begin
        in_field <= 1'b1;
        parity <= data[52];
        input_count <= input_count + 1'b1;
        slot_parity[input_count[0]] <= data[52];
        response_index <= '0;
        chip_index <= '0;
        window <= '0;
        code <= '0;
        responses_complete[data[52]] <= 1'b0;
        windows_received[data[52]] <= '0;
      end else if (pop && last) begin
        in_field <= 1'b0;
      end

      if (take_gain || (response_valid && response_grant)) begin
        response_index <= response_index + 1'b1;
      end
      if (take_gain && response_index[3:0] == 4'd15) begin
        responses_complete[parity] <= 1'b1;
      end

      if (take_chip) begin
        chip_index <= chip_index + 1'b1;
      end

      if (take_statistic) begin
        code <= code + 1'b1;
      end
      if (take_statistic && code == 4'd15) begin
        window <= window + 1'b1;
        windows_received[parity] <= windows_received[parity] + 1'b1;
      end
    end
  end

  assign field_start[0] = take_header && !data[52];
  assign field_start[1] = take_header && data[52];

  // header of each parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_header
    logic        header_clk;
    logic [52:0] stored;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_header && data[52] == 1'(parity)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored <= data[52:0];
    end

    assign header[parity] = stored;
  end

  // gains and energies of each parity as rings: the link fills them in code order,
  // the soft decision and the statistic step them by one code at a time
  for (genvar ring = 0; ring < 2; ring++) begin : g_ring
    logic        load;
    logic        gain_clk;
    logic        energy_clk;
    logic [15:0] gain_ring [16];
    logic [20:0] energy_ring [16];

    assign load = take_gain && parity == 1'(ring);

    jd_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (load || gain_rotate[ring]),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    jd_clock_gate u_energy_gate (
      .clk         (clk),
      .enable      (load || energy_rotate[ring]),
      .test_enable (scan_en),
      .gated_clk   (energy_clk)
    );

    always_ff @(posedge gain_clk) begin
      for (int index = 0; index < 15; index++) begin
        gain_ring[index] <= gain_ring[index + 1];
      end
      gain_ring[15] <= load ? data[15:0] : gain_ring[0];
    end

    always_ff @(posedge energy_clk) begin
      for (int index = 0; index < 15; index++) begin
        energy_ring[index] <= energy_ring[index + 1];
      end
      energy_ring[15] <= load ? data[36:16] : energy_ring[0];
    end

    assign gain[ring] = gain_ring[0];
    assign energy[ring] = energy_ring[0];
  end

endmodule
