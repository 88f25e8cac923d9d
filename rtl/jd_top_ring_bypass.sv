module jd_top_ring_bypass (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic       attach_request,
  input  logic       detach_request,
  output logic       joined,
  output logic       ring_release,
  output logic       bypassed,

  input  logic       stage2_valid,
  input  logic [7:0] stage2_data,
  input  logic       stage4_valid,
  input  logic [7:0] stage4_data,
  output logic       stage3_valid,

  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  typedef enum logic [1:0] {
    BYPASSED,
    RELEASING,
    JOINED,
    DETACHING
  } state_t;

  state_t     state;
  logic       attach;
  logic       detach;
  logic [1:0] beat;
  logic [3:0] idle_history;
  logic       gap;
  logic [1:0] wait_count;

  jd_sync u_attach_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (attach_request),
    .data_out (attach)
  );

  jd_sync u_detach_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (detach_request),
    .data_out (detach)
  );

  // gap: no beat now or in the four cycles before, at a frame boundary
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat <= '0;
      idle_history <= '0;
    end else begin
      idle_history <= {idle_history[2:0], stage2_valid};
      if (stage2_valid) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      end
    end
  end

  assign gap = !stage2_valid && (beat == 2'd0) && (idle_history == 4'd0);

  // The release rises before the join and falls after it. Every move rests on
  // one synchronized request, and with both low the bypass stays where it is.
  // bypassed reports "bypassed, with the detach request seen": it rises only
  // in BYPASSED with detach high and falls as the bypass leaves BYPASSED or
  // sees detach low, so the core never takes it for a detach request that the
  // ring domain has not seen. The detach request rises only after the attach
  // request fell, so once bypassed is high no attach request is still on its
  // way in, and the bypass stays in BYPASSED until the next attach request.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= BYPASSED;
      joined <= 1'b0;
      ring_release <= 1'b0;
      bypassed <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        BYPASSED: begin
          if (attach) begin
            ring_release <= 1'b1;
            bypassed <= 1'b0;
            wait_count <= '0;
            state <= RELEASING;
          end else begin
            bypassed <= detach;
          end
        end
        RELEASING: begin
          if (detach) begin
            ring_release <= 1'b0;
            bypassed <= 1'b1;
            state <= BYPASSED;
          end else if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end else if (gap) begin
            joined <= 1'b1;
            state <= JOINED;
          end
        end
        JOINED: begin
          if (detach && gap) begin
            joined <= 1'b0;
            state <= DETACHING;
          end
        end
        DETACHING: begin
          ring_release <= 1'b0;
          bypassed <= detach;
          state <= BYPASSED;
        end
        default: begin
          bypassed <= 1'b0;
          state <= BYPASSED;
        end
      endcase
    end
  end

  assign stage3_valid = stage2_valid && joined;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= joined ? stage4_valid : stage2_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= joined ? stage4_data : stage2_data;
  end

endmodule
