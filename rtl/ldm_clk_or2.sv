// OR of two gated clocks on a kit cell.
module ldm_clk_or2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  sg13g2_or2_1 u_or2 (
    .A (clk0),
    .B (clk1),
    .X (clk_out)
  );

endmodule
