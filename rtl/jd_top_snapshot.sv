module jd_top_snapshot #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  output logic             idle,
  output logic             loaded,

  output logic             request,
  input  logic             ring_acknowledge,
  input  logic             ring_core_released,
  input  logic [WIDTH-1:0] hold_data,

  output logic [WIDTH-1:0] settings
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
  logic       load;
  logic       copy_clk;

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

  // Out of reset the unit issues no request until the ring domain reports the
  // reset's release (released) and holds no acknowledge. Until that report the
  // ring domain takes no copy, so no acknowledge answers a request that it
  // sampled before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      loaded <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= WAIT_DROP;
          end
        end
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            loaded <= 1'b0;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge) begin
            request <= 1'b0;
            loaded <= 1'b1;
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

  assign idle = (state == IDLE);
  assign load = (state == WAIT_ACK) && acknowledge;

  // field copy
  jd_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    settings <= hold_data;
  end

endmodule
