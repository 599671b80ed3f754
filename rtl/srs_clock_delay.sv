module srs_clock_delay (
  input  logic clk,
  output logic clk_out
);

  HB1xp67_ASAP7_75t_R u_cell (
    .A (clk),
    .Y (clk_out)
  );

endmodule
