module jd_top_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        field_sent,
  input  logic        admit_two_stage,
  input  logic        pwr_off_ack,
  input  logic        joined,
  input  logic        four_stage,
  input  logic        sample_framing_error,
  input  logic        estimate_framing_error,

  output logic        request,
  input  logic        ring_acknowledge,
  input  logic        ring_core_released,
  output logic [20:0] hold
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       acknowledge;
  logic       released;
  logic [7:0] fields_sent;
  logic [7:0] two_stage_fields;
  logic [1:0] framing;

  // counters and sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_sent <= '0;
      two_stage_fields <= '0;
      framing <= '0;
    end else begin
      if (field_sent) begin
        fields_sent <= fields_sent + 8'd1;
      end
      if (admit_two_stage) begin
        two_stage_fields <= two_stage_fields + 8'd1;
      end
      framing <= framing | {estimate_framing_error, sample_framing_error};
    end
  end

  jd_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_acknowledge),
    .data_out (acknowledge)
  );

  jd_sync u_released_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_core_released),
    .data_out (released)
  );

  // The hold changes only between handshakes. Out of reset the unit issues no
  // request until the ring domain reports the reset's release (released) and
  // holds no acknowledge, so no copy is taken while the hold changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= WAIT_DROP;
          end
        end
        IDLE: begin
          request <= 1'b1;
          state <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (acknowledge) begin
            request <= 1'b0;
            state <= WAIT_DROP;
          end
        end
        WAIT_DROP: begin
          if (!acknowledge && released) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      hold <= {framing, four_stage, joined, pwr_off_ack, two_stage_fields, fields_sent};
    end
  end

endmodule
