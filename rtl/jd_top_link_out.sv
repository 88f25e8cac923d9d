module jd_top_link_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        admit,
  input  logic        admit_parity,
  input  logic        admit_four,
  input  logic [2:0]  admit_shift,
  input  logic [15:0] admit_mask,
  input  logic [31:0] admit_weights,
  output logic        busy,
  output logic        field_done,
  output logic        field_parity,
  output logic [2:0]  field_shift,
  output logic        filter_start,

  output logic        response_read,
  output logic        response_select,
  output logic [7:0]  response_address,
  input  logic [63:0] response_data0,
  input  logic [63:0] response_data1,

  output logic        gain_pop,
  input  logic [15:0] gain_head,
  input  logic [20:0] energy_head,

  input  logic        filter_bank_read,
  output logic        bank_read,
  output logic [8:0]  bank_address,
  input  logic [47:0] bank_data,

  input  logic        even_full,
  input  logic        odd_full,
  output logic        even_pop,
  output logic        odd_pop,
  input  logic [31:0] even_head,
  input  logic [31:0] odd_head,

  output logic        up_valid,
  input  logic        up_ready,
  output logic [1:0]  up_kind,
  output logic        up_last,
  output logic [63:0] up_data
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_CHIP = 2'd2;
  localparam logic [1:0] KIND_STATISTIC = 2'd3;

  localparam logic [1:0] FROM_WORD = 2'd0;
  localparam logic [1:0] FROM_RESPONSE0 = 2'd1;
  localparam logic [1:0] FROM_RESPONSE1 = 2'd2;
  localparam logic [1:0] FROM_BANK = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    RESPONSE,
    GAIN,
    CHIP,
    STATISTIC
  } phase_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        last;
    logic [1:0]  source;
    logic [52:0] word;
  } request_t;

  phase_t      phase;
  logic [4:0]  pass;
  logic [8:0]  item;
  logic [8:0]  chip_end;
  logic        four_stage;
  logic [15:0] mask;
  logic [31:0] weights;
  logic        room;
  logic        stat_side;
  logic        stat_ready;
  logic        issue;
  request_t    request;
  logic [1:0]  delay_valid;
  request_t    delay [2];
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic [66:0] fifo_in;
  logic [66:0] fifo_head;
  logic [63:0] chip_word;

  // field registers
  always_ff @(posedge clk) begin
    if (admit) begin
      field_parity <= admit_parity;
      field_shift <= admit_shift;
      four_stage <= admit_four;
      mask <= admit_mask;
      weights <= admit_weights;
    end
  end

  // three words may be in flight behind the fifo count
  assign room = (3'(fifo_count) + 3'(delay_valid[0]) + 3'(delay_valid[1])) < 3'd4;
  assign stat_side = ~pass[0];
  assign stat_ready = (item != 9'd0) || (stat_side ? odd_full : even_full);
  assign chip_end = (pass == 5'd21) ? 9'd366 : {pass[4:0], 4'd15};

  always_comb begin
    issue = 1'b0;
    case (phase)
      HEADER, RESPONSE, GAIN: issue = room;
      CHIP: issue = room && !filter_bank_read && (pass != 5'd22);
      STATISTIC: issue = room && stat_ready;
      default: issue = 1'b0;
    endcase
  end

  // word sequence of a field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass <= '0;
      item <= '0;
      field_done <= 1'b0;
      filter_start <= 1'b0;
    end else begin
      field_done <= 1'b0;
      filter_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (admit) begin
            phase <= HEADER;
          end
        end
        HEADER: begin
          if (issue) begin
            item <= '0;
            phase <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (issue) begin
            item <= item + 9'd1;
            if (item == 9'd255) begin
              item <= '0;
              filter_start <= 1'b1;
              phase <= GAIN;
            end
          end
        end
        GAIN: begin
          if (issue) begin
            item <= item + 9'd1;
            if (item == 9'd15) begin
              item <= '0;
              pass <= '0;
              phase <= CHIP;
            end
          end
        end
        CHIP: begin
          if (pass == 5'd22) begin
            item <= '0;
            phase <= STATISTIC;
          end else if (issue) begin
            item <= item + 9'd1;
            if (item == chip_end) begin
              if (pass == 5'd0) begin
                pass <= 5'd1;
                item <= 9'd16;
              end else begin
                item <= '0;
                phase <= STATISTIC;
              end
            end
          end
        end
        STATISTIC: begin
          if (issue) begin
            item <= item + 9'd1;
            if (item == 9'd15) begin
              if (pass == 5'd22) begin
                phase <= IDLE;
                field_done <= 1'b1;
              end else begin
                pass <= pass + 5'd1;
                item <= {pass + 5'd1, 4'd0};
                phase <= CHIP;
              end
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  // reads and pops at issue
  assign response_read = (phase == RESPONSE) && issue;
  assign response_select = item[4];
  assign response_address = {field_parity, item[7:5], item[3:0]};
  assign bank_read = (phase == CHIP) && issue;
  assign bank_address = item;
  assign gain_pop = (phase == GAIN) && issue;
  assign even_pop = (phase == STATISTIC) && issue && !stat_side;
  assign odd_pop = (phase == STATISTIC) && issue && stat_side;

  always_comb begin
    request = '0;
    request.valid = issue;
    case (phase)
      HEADER: begin
        request.kind = KIND_HEADER;
        request.source = FROM_WORD;
        request.word = {field_parity, field_shift, four_stage, mask, weights};
      end
      RESPONSE: begin
        request.kind = KIND_RESPONSE;
        request.source = item[4] ? FROM_RESPONSE1 : FROM_RESPONSE0;
      end
      GAIN: begin
        request.kind = KIND_RESPONSE;
        request.source = FROM_WORD;
        request.word = {16'd0, energy_head, gain_head};
      end
      CHIP: begin
        request.kind = KIND_CHIP;
        request.source = FROM_BANK;
      end
      default: begin
        request.kind = KIND_STATISTIC;
        request.source = FROM_WORD;
        request.word = {21'd0, stat_side ? odd_head : even_head};
        request.last = (pass == 5'd22) && (item == 9'd15);
      end
    endcase
  end

  // two cycles to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], request.valid};
    end
  end

  always_ff @(posedge clk) begin
    delay[0] <= request;
    delay[1] <= delay[0];
  end

  // samples are sign-extended to residual chips
  assign chip_word = {
    {4{bank_data[47]}}, bank_data[47:36],
    {4{bank_data[35]}}, bank_data[35:24],
    {4{bank_data[23]}}, bank_data[23:12],
    {4{bank_data[11]}}, bank_data[11:0]
  };

  always_comb begin
    fifo_in[66:65] = delay[1].kind;
    fifo_in[64] = delay[1].last;
    case (delay[1].source)
      FROM_RESPONSE0: fifo_in[63:0] = response_data0;
      FROM_RESPONSE1: fifo_in[63:0] = response_data1;
      FROM_BANK: fifo_in[63:0] = chip_word;
      default: fifo_in[63:0] = {11'd0, delay[1].word};
    endcase
  end

  assign fifo_push = delay_valid[1];

  jd_top_word_fifo #(
    .WIDTH (67),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (fifo_in),
    .pop        (up_valid && up_ready),
    .head_valid (up_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  assign up_kind = fifo_head[66:65];
  assign up_last = fifo_head[64];
  assign up_data = fifo_head[63:0];

endmodule
