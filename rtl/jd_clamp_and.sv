module jd_clamp_and (
  input  logic data_in,
  input  logic enable,
  output logic data_out
);

  sg13g2_and2_1 u_cell (
    .A (data_in),
    .B (enable),
    .X (data_out)
  );

endmodule
