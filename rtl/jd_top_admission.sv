module jd_top_admission (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       stage0_busy,
  input  logic [1:0] bank_full,
  input  logic       built,
  input  logic [2:0] built_shift,
  input  logic       allow,
  input  logic       four_stage,
  input  logic       tap_done,
  input  logic [1:0] credit_return,

  output logic       admit,
  output logic       admit_parity,
  output logic       chain_four,
  output logic       chain_empty,
  output logic [5:0] shift_by_parity
);

  logic [1:0] half_busy;
  logic [1:0] in_flight;
  logic       mode_ok;

  // fields of the two modes never share the chain
  assign mode_ok = (in_flight == 2'd0) || (chain_four == four_stage);
  assign admit = !stage0_busy && bank_full[admit_parity] && built && !half_busy[admit_parity] && allow && mode_ok;
  assign chain_empty = (in_flight == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_parity <= 1'b0;
      chain_four <= 1'b0;
      in_flight <= '0;
      half_busy <= '0;
    end else begin
      if (admit) begin
        admit_parity <= ~admit_parity;
        chain_four <= four_stage;
      end
      in_flight <= in_flight + (admit ? 2'd1 : 2'd0) - (tap_done ? 2'd1 : 2'd0);
      for (int p = 0; p < 2; p++) begin
        if (admit && (admit_parity == p[0])) begin
          half_busy[p] <= 1'b1;
        end else if (credit_return[p]) begin
          half_busy[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    // an indexed part-select with a one-bit product was read differently by
    // another tool, so each half is written by name
    if (admit && !admit_parity) begin
      shift_by_parity[2:0] <= built_shift;
    end
    if (admit && admit_parity) begin
      shift_by_parity[5:3] <= built_shift;
    end
  end

endmodule
