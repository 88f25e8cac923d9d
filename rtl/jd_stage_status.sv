module jd_stage_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_reset_n,

  input  logic        field_completed,
  input  logic        saturated,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [15:0] snapshot,

  output logic        ring_released
);

  logic [7:0] fields;
  logic [7:0] saturations;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fields <= '0;
      saturations <= '0;
    end else begin
      if (field_completed) begin
        fields <= fields + 1'b1;
      end
      if (saturated && saturations != 8'hff) begin
        saturations <= saturations + 1'b1;
      end
    end
  end

  // The ring side can be reset alone, in the middle of a handshake that this
  // side has already sampled. ring_released falls at once with the ring
  // domain's reset and rises at the second clk edge after that domain's
  // release. While it is low the
  // handshake is held clear: no copy, no acknowledge, and the request
  // synchronizer, which samples the cleared request, is flushed. The ring side
  // issues no request until it has seen ring_released high, so every
  // acknowledge answers a request that this side saw after the reset.
  logic ring_reset_first;

  always_ff @(posedge clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_reset_first <= 1'b0;
      ring_released <= 1'b0;
    end else begin
      ring_reset_first <= 1'b1;
      ring_released <= ring_reset_first;
    end
  end

  // copy for the ring, held while the acknowledge is high
  logic request_synced;
  logic capture;

  jd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  assign capture = request_synced && !snapshot_acknowledge && ring_released;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot <= '0;
    end else if (capture) begin
      snapshot_acknowledge <= 1'b1;
      snapshot <= {saturations, fields};
    end else if (!request_synced || !ring_released) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

endmodule
