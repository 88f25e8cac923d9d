module jd_stage_ring (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic [2:0]  stage_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [15:0] snapshot,
  input  logic        ring_released
);

  // frame position, counted from the ring reset
  logic [1:0] beat;
  logic       match;
  logic       write;
  logic [7:0] register_address;
  logic [7:0] scratch;
  logic [7:0] fields_copy;
  logic [7:0] saturations_copy;
  logic [7:0] read_value;
  logic       header_match;

  assign header_match = ring_in_data[4:0] == 5'd16 + 5'(stage_id) && (ring_in_data[7:6] == 2'd1 || ring_in_data[7:6] == 2'd2);

  always_comb begin
    case (register_address)
      8'h00: read_value = {5'd0, stage_id};
      8'h01: read_value = fields_copy;
      8'h02: read_value = saturations_copy;
      8'h03: read_value = scratch;
      default: read_value = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
      match <= 1'b0;
      write <= 1'b0;
      register_address <= '0;
      scratch <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data;
      if (ring_in_valid) begin
        beat <= beat == 2'd2 ? 2'd0 : beat + 1'b1;
        case (beat)
          2'd0: begin
            match <= header_match;
            write <= ring_in_data[7:6] == 2'd2;
            if (header_match) begin
              ring_out_data <= ring_in_data | 8'h20;
            end
          end
          2'd1: begin
            register_address <= ring_in_data;
          end
          default: begin
            if (match && !write) begin
              ring_out_data <= read_value;
            end
            if (match && write && register_address == 8'h03) begin
              scratch <= ring_in_data;
            end
          end
        endcase
      end
    end
  end

  // status copy by request and acknowledge; out of reset the next request
  // waits until the core side reports the release (released) and holds no
  // acknowledge, so no acknowledge is taken for a request it sampled before
  logic acknowledge_synced;
  logic released;

  jd_sync u_released_sync (
    .clk      (ring_clk),
    .rst_n    (reset_n),
    .data_in  (ring_released),
    .data_out (released)
  );

  jd_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
      fields_copy <= '0;
      saturations_copy <= '0;
    end else if (snapshot_request && acknowledge_synced) begin
      snapshot_request <= 1'b0;
      fields_copy <= snapshot[7:0];
      saturations_copy <= snapshot[15:8];
    end else if (!snapshot_request && !acknowledge_synced && released) begin
      snapshot_request <= 1'b1;
    end
  end

endmodule
