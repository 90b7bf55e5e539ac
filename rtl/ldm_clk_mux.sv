// Glitch-free switch of core_clk between sys_clk and smp_clk.
module ldm_clk_mux (
  input  logic       sys_clk,
  input  logic       smp_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clk_sel,   // 1 = sys_clk, asynchronous
  output logic [1:0] clk_ack,   // sys gate open, smp gate open
  output logic       core_clk
);

  logic sys_rst_n;
  logic smp_rst_n;
  logic sys_sel;
  logic smp_sel;
  logic sys_sees_smp_open;
  logic smp_sees_sys_open;
  logic sys_enable;
  logic smp_enable;
  logic sys_clk_inverted;
  logic smp_clk_inverted;
  logic sys_flag_clk;
  logic smp_flag_clk;
  logic sys_open;
  logic smp_open;
  logic sys_gclk;
  logic smp_gclk;
  logic switched_clk;

  // RESETS
  ldm_rst_sync u_sys_rst (
    .clk       (sys_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sys_rst_n)
  );

  ldm_rst_sync u_smp_rst (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // SYS SIDE
  ldm_sync u_sys_sel_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (clk_sel),
    .q     (sys_sel)
  );

  ldm_sync u_sys_smp_open_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (smp_open),
    .q     (sys_sees_smp_open)
  );

  assign sys_enable = sys_sel & ~sys_sees_smp_open;

  // The other side is told the gate state only after the falling edge that
  // closes the gate. Passing the enable itself would let the other side open
  // about 2 ns after this gate's last high phase ends. In scan test the flag
  // takes the source clock itself, so that it shifts on the rising edge.
  ldm_clk_inv u_sys_flag_inv (
    .clk     (sys_clk),
    .clk_out (sys_clk_inverted)
  );

  ldm_clk_mux2 u_sys_flag_mux (
    .clk0    (sys_clk_inverted),
    .clk1    (sys_clk),
    .sel     (test_mode),
    .clk_out (sys_flag_clk)
  );

  always_ff @(posedge sys_flag_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_open <= 1'b0;
    end else begin
      sys_open <= sys_enable;
    end
  end

  ldm_clk_gate_clr u_sys_gate (
    .clk   (sys_clk),
    .en    (sys_enable),
    .rst_n (sys_rst_n),
    .gclk  (sys_gclk)
  );

  // SMP SIDE
  ldm_sync u_smp_sel_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (clk_sel),
    .q     (smp_sel)
  );

  ldm_sync u_smp_sys_open_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (sys_open),
    .q     (smp_sees_sys_open)
  );

  assign smp_enable = ~smp_sel & ~smp_sees_sys_open;

  ldm_clk_inv u_smp_flag_inv (
    .clk     (smp_clk),
    .clk_out (smp_clk_inverted)
  );

  ldm_clk_mux2 u_smp_flag_mux (
    .clk0    (smp_clk_inverted),
    .clk1    (smp_clk),
    .sel     (test_mode),
    .clk_out (smp_flag_clk)
  );

  always_ff @(posedge smp_flag_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_open <= 1'b0;
    end else begin
      smp_open <= smp_enable;
    end
  end

  ldm_clk_gate_clr u_smp_gate (
    .clk   (smp_clk),
    .en    (smp_enable),
    .rst_n (smp_rst_n),
    .gclk  (smp_gclk)
  );

  // OUTPUT
  ldm_clk_or2 u_clk_or (
    .clk0    (sys_gclk),
    .clk1    (smp_gclk),
    .clk_out (switched_clk)
  );

  ldm_clk_mux2 u_test_mux (
    .clk0    (switched_clk),
    .clk1    (smp_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  assign clk_ack = {sys_open, smp_open};

endmodule
