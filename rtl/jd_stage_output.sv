module jd_stage_output (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [2:0]             stage_id,

  input  logic [1:0]             input_count,
  input  logic [1:0]             slot_parity,
  input  logic [1:0][52:0]       header,
  input  logic [1:0]             responses_complete,
  input  logic [1:0]             field_start,

  input  logic                   chips_final,
  input  logic                   chips_final_parity,
  input  logic                   window_done,
  input  logic                   window_done_parity,

  output logic [1:0]             output_count,
  output logic [4:0]             windows_sent,
  output logic                   forwarding,
  output logic                   parity,

  output logic                   bank_valid,
  output logic [8:0]             bank_address,
  input  logic                   bank_grant,
  output logic                   response_valid,
  output logic                   response_select,
  output logic [7:0]             response_row,
  input  logic                   response_grant,

  input  logic [63:0]            bank0_read_data,
  input  logic [63:0]            bank1_read_data,
  input  logic [63:0]            response0_read_data,
  input  logic [63:0]            response1_read_data,

  output logic                   dn_valid,
  input  logic                   dn_ready,
  output logic [1:0]             dn_kind,
  output logic                   dn_last,
  output logic [63:0]            dn_data,

  output logic                   tap_valid,
  output logic                   tap_last,
  output logic [15:0]            tap_data,

  output logic                   field_completed
);

  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    RESPONSE,
    GAIN,
    CHIPS,
    STATISTICS
  } phase_t;

  typedef enum logic [1:0] {
    FROM_HEADER,
    FROM_BANK,
    FROM_RESPONSE
  } source_t;

  // progress of the engine on each parity
  logic [1:0][4:0] chips_done;
  logic [1:0][4:0] windows_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chips_done <= '0;
      windows_done <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (field_start[index]) begin
          chips_done[index] <= '0;
          windows_done[index] <= '0;
        end else begin
          if (chips_final && chips_final_parity == 1'(index)) begin
            chips_done[index] <= chips_done[index] + 1'b1;
          end
          if (window_done && window_done_parity == 1'(index)) begin
            windows_done[index] <= windows_done[index] + 1'b1;
          end
        end
      end
    end
  end

  // sequence of the field's words
  phase_t     phase;
  logic [7:0] index;
  logic [4:0] pass;
  logic       tap;
  logic       credit;
  logic       local_issue;
  logic       issue;
  logic       chips_ready;
  logic       statistics_ready;
  logic       last_chip;
  logic       last_statistic;
  logic [8:0] chip_row;
  logic [2:0] window;

  logic [2:0]  fill;
  logic [2:0]  stage_valid;
  logic [1:0]  in_flight;

  assign in_flight = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
  assign credit = 3'(in_flight) + fill < 3'(DEPTH);

  assign tap = stage_id == (header[parity][48] ? 3'd4 : 3'd2);
  assign window = 3'(pass - 5'd1);
  assign chips_ready = chips_done[parity] > pass;
  assign statistics_ready = windows_done[parity] >= pass;
  assign last_chip = pass == 5'd21 ? index == 8'd30 : index == 8'd15;
  assign last_statistic = index == 8'd15;
  assign chip_row = pass == 5'd21 ? 9'd336 + 9'(index) : {pass, index[3:0]};

  assign local_issue = credit && phase == HEADER;

  assign response_valid = credit && phase == RESPONSE && responses_complete[parity];
  assign response_select = index[4];
  assign response_row = {parity, index[7:5], index[3:0]};

  assign bank_valid = credit && (phase == GAIN || (phase == CHIPS && pass != 5'd22 && chips_ready) || (phase == STATISTICS && statistics_ready));

  always_comb begin
    case (phase)
      GAIN: bank_address = {5'b10111, index[3:0]};
      CHIPS: bank_address = chip_row;
      default: bank_address = {2'b11, window, index[3:0]};
    endcase
  end

  assign issue = local_issue || (response_valid && response_grant) || (bank_valid && bank_grant);
  assign forwarding = phase == RESPONSE && responses_complete[parity];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      parity <= 1'b0;
      index <= '0;
      pass <= '0;
      output_count <= '0;
      windows_sent <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (output_count != input_count) begin
            phase <= HEADER;
            parity <= slot_parity[output_count[0]];
          end
        end
        HEADER: begin
          if (issue) begin
            phase <= RESPONSE;
            index <= '0;
          end
        end
        RESPONSE: begin
          if (issue) begin
            index <= index + 1'b1;
          end
          if (issue && index == 8'd255) begin
            phase <= GAIN;
          end
        end
        GAIN: begin
          if (issue) begin
            index <= index + 1'b1;
          end
          if (issue && index == 8'd15) begin
            phase <= CHIPS;
            index <= '0;
            pass <= '0;
          end
        end
        CHIPS: begin
          if (pass == 5'd22) begin
            phase <= STATISTICS;
          end
          if (issue) begin
            index <= index + 1'b1;
          end
          if (issue && last_chip) begin
            index <= '0;
            if (pass == 5'd0) begin
              pass <= 5'd1;
            end else begin
              phase <= STATISTICS;
            end
          end
        end
        STATISTICS: begin
          if (issue) begin
            index <= index + 1'b1;
          end
          if (issue && last_statistic) begin
            index <= '0;
            if (pass == 5'd22) begin
              phase <= IDLE;
              output_count <= output_count + 1'b1;
              windows_sent <= '0;
            end else begin
              phase <= CHIPS;
              pass <= pass + 1'b1;
              windows_sent <= windows_sent + 1'b1;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // return pipeline, matched to the two-cycle read
  source_t    stage_source [3];
  logic [2:0] stage_select;
  logic [1:0] stage_kind [3];
  logic [2:0] stage_last;
  logic [2:0] stage_tap;
  source_t    issue_source;
  logic [1:0] issue_kind;

  always_comb begin
    case (phase)
      HEADER: begin
        issue_source = FROM_HEADER;
        issue_kind = 2'd0;
      end
      GAIN: begin
        issue_source = FROM_BANK;
        issue_kind = 2'd1;
      end
      RESPONSE: begin
        issue_source = FROM_RESPONSE;
        issue_kind = 2'd1;
      end
      CHIPS: begin
        issue_source = FROM_BANK;
        issue_kind = 2'd2;
      end
      default: begin
        issue_source = FROM_BANK;
        issue_kind = 2'd3;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_source[0] <= issue_source;
    stage_select[0] <= phase == RESPONSE ? index[4] : parity;
    stage_kind[0] <= issue_kind;
    stage_last[0] <= phase == STATISTICS && pass == 5'd22 && last_statistic;
    stage_tap[0] <= phase == STATISTICS && tap;
    for (int stage = 1; stage < 3; stage++) begin
      stage_source[stage] <= stage_source[stage - 1];
      stage_select[stage] <= stage_select[stage - 1];
      stage_kind[stage] <= stage_kind[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
      stage_tap[stage] <= stage_tap[stage - 1];
    end
  end

  logic [63:0] word;
  logic        word_parity;

  assign word_parity = stage_select[2];

  always_comb begin
    case (stage_source[2])
      FROM_HEADER: word = {11'd0, header[word_parity]};
      FROM_BANK: word = word_parity ? bank1_read_data : bank0_read_data;
      default: word = word_parity ? response1_read_data : response0_read_data;
    endcase
  end

  // words ready for the link
  logic [67:0] head;
  logic        head_valid;
  logic        tap_second;
  logic        pop;
  logic [66:0] spare;
  logic        spare_valid;
  logic        offered;
  logic        output_load;

  jd_stage_fifo #(
    .WIDTH        (68),
    .DEPTH        (DEPTH),
    .POINTER_BITS (2)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (stage_valid[2]),
    .push_data ({stage_tap[2], stage_last[2], stage_kind[2], word}),
    .pop       (pop),
    .head_data (head),
    .count     (fill)
  );

  // a tapped statistic takes two tap beats, so the next one waits a cycle
  assign head_valid = fill != '0;
  assign pop = head_valid && !spare_valid && !(head[67] && tap_second);

  // output skid
  // dn_ready only chooses whether the dn_ flops load, which keeps it one mux
  // level from the pin. A word popped while the output is held waits in the
  // spare, and the FIFO stops until the spare is empty again.
  assign offered = spare_valid || pop;
  assign output_load = dn_ready || !dn_valid;

  logic spare_clk;

  jd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= head[66:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else if (output_load) begin
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dn_valid <= 1'b0;
      dn_kind <= '0;
      dn_last <= 1'b0;
    end else if (output_load) begin
      dn_valid <= offered;
      if (offered) begin
        dn_kind <= spare_valid ? spare[65:64] : head[65:64];
        dn_last <= spare_valid ? spare[66] : head[66];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && offered) begin
      dn_data <= spare_valid ? spare[63:0] : head[63:0];
    end
  end

  // symbol tap: zI then zQ
  logic [15:0] tap_imag;
  logic        tap_imag_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      tap_second <= 1'b0;
      tap_imag_last <= 1'b0;
    end else if (tap_second) begin
      tap_valid <= 1'b1;
      tap_last <= tap_imag_last;
      tap_second <= 1'b0;
    end else if (pop && head[67]) begin
      tap_valid <= 1'b1;
      tap_last <= 1'b0;
      tap_second <= 1'b1;
      tap_imag_last <= head[66];
    end else begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_second) begin
      tap_data <= tap_imag;
    end else if (pop && head[67]) begin
      tap_data <= head[15:0];
      tap_imag <= head[31:16];
    end
  end

  // a field's last word has moved once the output no longer shows it
  logic last_shown;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_shown <= 1'b0;
    end else begin
      last_shown <= dn_valid && dn_last;
    end
  end

  assign field_completed = last_shown && !(dn_valid && dn_last);

endmodule
