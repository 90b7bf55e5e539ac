// Channel partition: sorter, demapper and layer store on the partition's own core_clk.
module ldm_channel
  import ldm_pkg::*;
(
  input  logic        sys_clk,
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        clk_sel,
  output logic [1:0]  clk_ack,
  input  logic        quiesce,

  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [5:0]  in_csi,
  input  logic [3:0]  in_seg,
  input  logic        in_sof,
  input  logic        in_cfg,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        err,

  output logic [7:0]  cfg_data,
  output logic        cfg_last,
  output logic        cfg_valid,
  input  logic        cfg_ready,
  input  logic [7:0]  par_data,
  input  logic        par_last,
  input  logic        par_valid,
  input  logic        par_done,

  output logic [7:0]  out_a_data,
  output logic [1:0]  out_a_erase,
  output logic        out_a_sof,
  output logic        out_a_valid,
  input  logic        out_a_credit,
  output logic [7:0]  out_b_data,
  output logic [1:0]  out_b_erase,
  output logic        out_b_sof,
  output logic        out_b_valid,
  input  logic        out_b_credit,
  output logic [7:0]  out_c_data,
  output logic [1:0]  out_c_erase,
  output logic        out_c_sof,
  output logic        out_c_valid,
  input  logic        out_c_credit
);

  logic        core_clk;
  logic        core_rst_n;
  logic        quiesce_q;
  logic        first_cycle;   // the cycle after reset
  logic        sort_quiesce;

  logic        sort_valid;
  logic [9:0]  sort_i;
  logic [9:0]  sort_q;
  logic [5:0]  sort_csi;
  logic [7:0]  sort_scale;
  logic [1:0]  sort_mod;
  logic [1:0]  sort_layer;
  logic        sort_sof;
  logic        pipe_empty;

  logic        dm_valid;
  logic        dm_ready;
  logic [1:0]  dm_layer;
  logic [23:0] dm_soft;
  logic        dm_sof;

  logic [1:0]  mod_a;
  logic [1:0]  mod_b;
  logic [1:0]  mod_c;
  logic [2:0]  rate_a;
  logic [2:0]  rate_b;
  logic [2:0]  rate_c;
  logic [3:0]  nseg_a;
  logic [3:0]  nseg_b;
  logic [3:0]  nseg_c;
  logic        flush;
  logic        flush_next;
  logic        drained;
  logic        swap;

  // CLOCK AND RESET
  ldm_clk_mux u_clk_mux (
    .sys_clk   (sys_clk),
    .smp_clk   (smp_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk_sel   (clk_sel),
    .clk_ack   (clk_ack),
    .core_clk  (core_clk)
  );

  ldm_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // QUIESCE PORT REGISTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiesce_q   <= 1'b0;
      first_cycle <= 1'b1;
    end else begin
      quiesce_q   <= quiesce;
      first_cycle <= 1'b0;
    end
  end

  // The top holds quiesce high through reset, but quiesce_q takes it only at
  // the first edge after reset, so the sorter is held for that edge too. In
  // scan capture every in_ready must rise at that edge, and the hold is left out.
  assign sort_quiesce = quiesce_q | (first_cycle & ~test_mode);

  // SORTER
  ldm_sorter u_sorter (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .quiesce    (sort_quiesce),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_csi     (in_csi),
    .in_seg     (in_seg),
    .in_sof     (in_sof),
    .in_cfg     (in_cfg),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .err        (err),
    .cfg_data   (cfg_data),
    .cfg_last   (cfg_last),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .par_data   (par_data),
    .par_last   (par_last),
    .par_valid  (par_valid),
    .par_done   (par_done),
    .sort_valid (sort_valid),
    .sort_i     (sort_i),
    .sort_q     (sort_q),
    .sort_csi   (sort_csi),
    .sort_scale (sort_scale),
    .sort_mod   (sort_mod),
    .sort_layer (sort_layer),
    .sort_sof   (sort_sof),
    .sort_ready (dm_ready),
    .pipe_empty (pipe_empty),
    .mod_a      (mod_a),
    .mod_b      (mod_b),
    .mod_c      (mod_c),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .rate_c     (rate_c),
    .nseg_a     (nseg_a),
    .nseg_b     (nseg_b),
    .nseg_c     (nseg_c),
    .flush      (flush),
    .flush_next (flush_next),
    .drained    (drained),
    .swap       (swap)
  );

  // DEMAPPER
  ldm_demapper u_demapper (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (sort_valid),
    .in_i     (sort_i),
    .in_q     (sort_q),
    .in_csi   (sort_csi),
    .in_scale (sort_scale),
    .in_mod   (sort_mod),
    .in_layer (sort_layer),
    .in_sof   (sort_sof),
    .empty    (pipe_empty),
    .dm_valid (dm_valid),
    .dm_ready (dm_ready),
    .dm_layer (dm_layer),
    .dm_soft  (dm_soft),
    .dm_sof   (dm_sof)
  );

  // LAYER STORE
  ldm_layer_store u_layer_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_layer     (dm_layer),
    .dm_soft      (dm_soft),
    .dm_sof       (dm_sof),
    .mod_a        (mod_a),
    .mod_b        (mod_b),
    .mod_c        (mod_c),
    .rate_a       (rate_a),
    .rate_b       (rate_b),
    .rate_c       (rate_c),
    .nseg_a       (nseg_a),
    .nseg_b       (nseg_b),
    .nseg_c       (nseg_c),
    .flush        (flush),
    .flush_next   (flush_next),
    .drained      (drained),
    .swap         (swap),
    .quiesce      (quiesce_q),
    .quiesce_next (quiesce),
    .out_a_data   (out_a_data),
    .out_a_erase  (out_a_erase),
    .out_a_sof    (out_a_sof),
    .out_a_valid  (out_a_valid),
    .out_a_credit (out_a_credit),
    .out_b_data   (out_b_data),
    .out_b_erase  (out_b_erase),
    .out_b_sof    (out_b_sof),
    .out_b_valid  (out_b_valid),
    .out_b_credit (out_b_credit),
    .out_c_data   (out_c_data),
    .out_c_erase  (out_c_erase),
    .out_c_sof    (out_c_sof),
    .out_c_valid  (out_c_valid),
    .out_c_credit (out_c_credit)
  );

endmodule
