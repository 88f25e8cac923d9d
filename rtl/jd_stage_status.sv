module jd_stage_status (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        field_completed,
  input  logic        saturated,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [15:0] snapshot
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

  // copy for the ring, held while the acknowledge is high
  logic request_synced;

  jd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot <= '0;
    end else if (request_synced && !snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b1;
      snapshot <= {saturations, fields};
    end else if (!request_synced) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

endmodule
