// Clock inverter on a kit cell.
module ldm_clk_inv (
  input  logic clk,
  output logic clk_out
);

  sg13g2_inv_1 u_inv (
    .A (clk),
    .Y (clk_out)
  );

endmodule
