module jd_top_power_seq (
  input  logic clk,
  input  logic rst_n,

  input  logic pwr_off_req,
  output logic pwr_off_ack,

  input  logic chain_empty,
  output logic allow,
  output logic four_stage,

  output logic isolate,
  output logic core_release,
  output logic attach_request,
  output logic detach_request,
  input  logic ring_joined,
  input  logic ring_bypassed,
  output logic joined
);

  typedef enum logic [3:0] {
    SETTLE,
    DECIDE,
    RUN_FOUR,
    DOWN_DRAIN,
    DOWN_DETACH,
    DOWN_BYPASS,
    DOWN_ACK,
    OFF,
    UP_DRAIN,
    UP_WAIT,
    UP_JOIN
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic       request_q;
  logic       bypassed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= pwr_off_req;
    end
  end

  jd_sync u_joined_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_joined),
    .data_out (joined)
  );

  jd_sync u_bypassed_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_bypassed),
    .data_out (bypassed)
  );

  // Out of reset the stages stay isolated and held, and both ring requests are
  // low, which the ring bypass reads as "stay as you are". The ring domain acts
  // on each request alone, so the two never have to arrive together. A request
  // rises at least two cycles after the other fell, longer than the bound on
  // either crossing path, so the ring never sees both high. The power-down ends
  // only on the bypass's report, and the detach request rises only once that
  // report is seen low, so a report from before a reset is never taken for one
  // given to this request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      count <= '0;
      pwr_off_ack <= 1'b0;
      isolate <= 1'b1;
      core_release <= 1'b0;
      attach_request <= 1'b0;
      detach_request <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= request_q ? DOWN_DRAIN : UP_DRAIN;
        end
        RUN_FOUR: begin
          if (request_q) begin
            state <= DOWN_DRAIN;
          end
        end
        DOWN_DRAIN: begin
          if (chain_empty) begin
            attach_request <= 1'b0;
            count <= '0;
            state <= DOWN_DETACH;
          end
        end
        DOWN_DETACH: begin
          if (count != 4'd1) begin
            count <= count + 4'd1;
          end else if (!bypassed) begin
            detach_request <= 1'b1;
            state <= DOWN_BYPASS;
          end
        end
        DOWN_BYPASS: begin
          if (bypassed) begin
            isolate <= 1'b1;
            core_release <= 1'b0;
            state <= DOWN_ACK;
          end
        end
        DOWN_ACK: begin
          pwr_off_ack <= 1'b1;
          state <= OFF;
        end
        OFF: begin
          if (!request_q) begin
            state <= UP_DRAIN;
          end
        end
        UP_DRAIN: begin
          if (chain_empty) begin
            detach_request <= 1'b0;
            core_release <= 1'b1;
            count <= '0;
            state <= UP_WAIT;
          end
        end
        UP_WAIT: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            isolate <= 1'b0;
            attach_request <= 1'b1;
            state <= UP_JOIN;
          end
        end
        UP_JOIN: begin
          if (joined) begin
            pwr_off_ack <= 1'b0;
            state <= RUN_FOUR;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  assign allow = (state == RUN_FOUR) || (state == OFF);
  assign four_stage = (state == RUN_FOUR) && joined;

endmodule
