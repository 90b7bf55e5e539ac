// Block clock entry: scan_clk replaces both source clocks in test mode.
module ldm_clk_entry (
  input  logic sys_clk,
  input  logic smp_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic sys_clk_trunk,
  output logic smp_clk_trunk
);

  ldm_clk_mux2 u_sys_test_mux (
    .clk0    (sys_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (sys_clk_trunk)
  );

  ldm_clk_mux2 u_smp_test_mux (
    .clk0    (smp_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (smp_clk_trunk)
  );

endmodule
