module jd_clamp_or (
  input  logic data_in,
  input  logic force_high,
  output logic data_out
);

  sg13g2_or2_1 u_cell (
    .A (data_in),
    .B (force_high),
    .X (data_out)
  );

endmodule
