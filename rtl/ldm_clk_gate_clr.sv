// Clock gate of one source, built from kit cells, cleared by reset.
module ldm_clk_gate_clr (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  output logic gclk
);

  logic enable_latched;

  // The latch is a kit cell so that RTL and gate-level simulation agree on
  // its timing against flops on the same edge.
  sg13g2_dllrq_1 u_latch (
    .D       (en),
    .GATE_N  (clk),
    .RESET_B (rst_n),
    .Q       (enable_latched)
  );

  sg13g2_and2_1 u_and (
    .A (clk),
    .B (enable_latched),
    .X (gclk)
  );

endmodule
