// Passaic-LDM block top: four channel partitions, skid FIFOs, allocator, configuration decoder and clocks.
module passaic_ldm
  import ldm_pkg::*;
(
  input  logic        sys_clk,
  input  logic        smp_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,
  output logic        sys_clk_req,
  output logic        nbr_clk_sel,
  input  logic [1:0]  nbr_clk_ack,
  input  logic [9:0]  ch0_in_i,
  input  logic [9:0]  ch0_in_q,
  input  logic [5:0]  ch0_in_csi,
  input  logic [3:0]  ch0_in_seg,
  input  logic        ch0_in_sof,
  input  logic        ch0_in_cfg,
  input  logic        ch0_in_valid,
  output logic        ch0_in_ready,
  output logic        ch0_err,
  input  logic [9:0]  ch1_in_i,
  input  logic [9:0]  ch1_in_q,
  input  logic [5:0]  ch1_in_csi,
  input  logic [3:0]  ch1_in_seg,
  input  logic        ch1_in_sof,
  input  logic        ch1_in_cfg,
  input  logic        ch1_in_valid,
  output logic        ch1_in_ready,
  output logic        ch1_err,
  input  logic [9:0]  ch2_in_i,
  input  logic [9:0]  ch2_in_q,
  input  logic [5:0]  ch2_in_csi,
  input  logic [3:0]  ch2_in_seg,
  input  logic        ch2_in_sof,
  input  logic        ch2_in_cfg,
  input  logic        ch2_in_valid,
  output logic        ch2_in_ready,
  output logic        ch2_err,
  input  logic [9:0]  ch3_in_i,
  input  logic [9:0]  ch3_in_q,
  input  logic [5:0]  ch3_in_csi,
  input  logic [3:0]  ch3_in_seg,
  input  logic        ch3_in_sof,
  input  logic        ch3_in_cfg,
  input  logic        ch3_in_valid,
  output logic        ch3_in_ready,
  output logic        ch3_err,
  output logic [7:0]  vd0_data,
  output logic [1:0]  vd0_erase,
  output logic [3:0]  vd0_stream,
  output logic        vd0_sof,
  output logic        vd0_valid,
  input  logic        vd0_ready,
  output logic [7:0]  vd1_data,
  output logic [1:0]  vd1_erase,
  output logic [3:0]  vd1_stream,
  output logic        vd1_sof,
  output logic        vd1_valid,
  input  logic        vd1_ready,
  output logic [7:0]  vd2_data,
  output logic [1:0]  vd2_erase,
  output logic [3:0]  vd2_stream,
  output logic        vd2_sof,
  output logic        vd2_valid,
  input  logic        vd2_ready,
  output logic [7:0]  vd3_data,
  output logic [1:0]  vd3_erase,
  output logic [3:0]  vd3_stream,
  output logic        vd3_sof,
  output logic        vd3_valid,
  input  logic        vd3_ready,
  output logic [7:0]  vd4_data,
  output logic [1:0]  vd4_erase,
  output logic [3:0]  vd4_stream,
  output logic        vd4_sof,
  output logic        vd4_valid,
  input  logic        vd4_ready,
  output logic [7:0]  vd5_data,
  output logic [1:0]  vd5_erase,
  output logic [3:0]  vd5_stream,
  output logic        vd5_sof,
  output logic        vd5_valid,
  input  logic        vd5_ready
);

  // CLOCKS
  logic                         sys_clk_trunk;
  logic                         smp_clk_trunk;
  logic                         core_clk;
  logic                         core_rst_n;
  logic                         clk_sel;
  logic [9:0]                   mux_ack;      // [1:0] top, [2c+3:2c+2] channel c
  logic                         sw_req;
  logic                         sw_target;
  logic                         sw_ack;
  logic                         ports_open;   // smp_clk
  logic                         ports_open_seen;
  logic                         port_quiesce;

  // PARTITION LINKS
  logic                         quiesce;
  logic [NUM_CHANNELS-1:0]      cfg_valid;
  logic [NUM_CHANNELS-1:0][7:0] cfg_data;
  logic [NUM_CHANNELS-1:0]      cfg_last;
  logic [NUM_CHANNELS-1:0]      cfg_ready;
  logic [7:0]                   par_data;
  logic                         par_last;
  logic [NUM_CHANNELS-1:0]      par_valid;
  logic [NUM_CHANNELS-1:0]      par_done;
  logic [NUM_STREAMS-1:0]       stream_write;
  soft_pair_t [NUM_STREAMS-1:0] stream_pair;
  logic [NUM_STREAMS-1:0]       stream_credit;

  // STREAMS
  logic [NUM_STREAMS-1:0]       head_valid;
  soft_pair_t [NUM_STREAMS-1:0] head_pair;
  logic [NUM_STREAMS-1:0]       pop;
  logic                         table_write;
  logic [3:0]                   table_stream;
  logic [2:0]                   table_decoder;

  // DECODER PORTS
  logic [NUM_DECODERS-1:0]      vd_valid;
  logic [NUM_DECODERS-1:0]      vd_ready;
  logic [NUM_DECODERS-1:0][7:0] vd_data;
  logic [NUM_DECODERS-1:0][1:0] vd_erase;
  logic [NUM_DECODERS-1:0][3:0] vd_stream;
  logic [NUM_DECODERS-1:0]      vd_sof;

  // CLOCK ENTRY, MUX AND SEQUENCER
  ldm_clk_entry u_clk_entry (
    .sys_clk       (sys_clk),
    .smp_clk       (smp_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .sys_clk_trunk (sys_clk_trunk),
    .smp_clk_trunk (smp_clk_trunk)
  );

  ldm_clk_mux u_clk_mux (
    .sys_clk   (sys_clk_trunk),
    .smp_clk   (smp_clk_trunk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk_sel   (clk_sel),
    .clk_ack   (mux_ack[1:0]),
    .core_clk  (core_clk)
  );

  ldm_clk_seq u_clk_seq (
    .smp_clk     (smp_clk_trunk),
    .sys_clk     (sys_clk_trunk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sw_req      (sw_req),
    .sw_target   (sw_target),
    .sw_ack      (sw_ack),
    .clk_sel     (clk_sel),
    .mux_ack     (mux_ack),
    .nbr_clk_sel (nbr_clk_sel),
    .nbr_clk_ack (nbr_clk_ack),
    .sys_clk_req (sys_clk_req),
    .ports_open  (ports_open)
  );

  ldm_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // PORT CLOSURE
  // After a reset the neighbours may still run from sys_clk for some
  // microseconds. The partitions are held quiesced until every acknowledge
  // reports nbr_clk_sel. The synchronizer resets to closed. Scan capture
  // leaves the closure out, because every in_ready must rise at the first
  // scan_clk edge after reset.
  ldm_sync u_ports_open_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ports_open),
    .q     (ports_open_seen)
  );

  assign port_quiesce = quiesce | ~(ports_open_seen | test_mode);

  // Top chains are stitched after synthesis.
  assign scan_out[17:16] = 2'd0;


  // CHANNEL 0
  ldm_channel u_chan0 (
    .sys_clk      (sys_clk_trunk),
    .smp_clk      (smp_clk_trunk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .clk_sel      (clk_sel),
    .clk_ack      (mux_ack[3:2]),
    .quiesce      (port_quiesce),
    .in_i         (ch0_in_i),
    .in_q         (ch0_in_q),
    .in_csi       (ch0_in_csi),
    .in_seg       (ch0_in_seg),
    .in_sof       (ch0_in_sof),
    .in_cfg       (ch0_in_cfg),
    .in_valid     (ch0_in_valid),
    .in_ready     (ch0_in_ready),
    .err          (ch0_err),
    .cfg_data     (cfg_data[0]),
    .cfg_last     (cfg_last[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_ready    (cfg_ready[0]),
    .par_data     (par_data),
    .par_last     (par_last),
    .par_valid    (par_valid[0]),
    .par_done     (par_done[0]),
    .out_a_data   (stream_pair[0].data),
    .out_a_erase  (stream_pair[0].erase),
    .out_a_sof    (stream_pair[0].sof),
    .out_a_valid  (stream_write[0]),
    .out_a_credit (stream_credit[0]),
    .out_b_data   (stream_pair[1].data),
    .out_b_erase  (stream_pair[1].erase),
    .out_b_sof    (stream_pair[1].sof),
    .out_b_valid  (stream_write[1]),
    .out_b_credit (stream_credit[1]),
    .out_c_data   (stream_pair[2].data),
    .out_c_erase  (stream_pair[2].erase),
    .out_c_sof    (stream_pair[2].sof),
    .out_c_valid  (stream_write[2]),
    .out_c_credit (stream_credit[2])
  );

  // CHANNEL 1
  ldm_channel u_chan1 (
    .sys_clk      (sys_clk_trunk),
    .smp_clk      (smp_clk_trunk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .clk_sel      (clk_sel),
    .clk_ack      (mux_ack[5:4]),
    .quiesce      (port_quiesce),
    .in_i         (ch1_in_i),
    .in_q         (ch1_in_q),
    .in_csi       (ch1_in_csi),
    .in_seg       (ch1_in_seg),
    .in_sof       (ch1_in_sof),
    .in_cfg       (ch1_in_cfg),
    .in_valid     (ch1_in_valid),
    .in_ready     (ch1_in_ready),
    .err          (ch1_err),
    .cfg_data     (cfg_data[1]),
    .cfg_last     (cfg_last[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_ready    (cfg_ready[1]),
    .par_data     (par_data),
    .par_last     (par_last),
    .par_valid    (par_valid[1]),
    .par_done     (par_done[1]),
    .out_a_data   (stream_pair[3].data),
    .out_a_erase  (stream_pair[3].erase),
    .out_a_sof    (stream_pair[3].sof),
    .out_a_valid  (stream_write[3]),
    .out_a_credit (stream_credit[3]),
    .out_b_data   (stream_pair[4].data),
    .out_b_erase  (stream_pair[4].erase),
    .out_b_sof    (stream_pair[4].sof),
    .out_b_valid  (stream_write[4]),
    .out_b_credit (stream_credit[4]),
    .out_c_data   (stream_pair[5].data),
    .out_c_erase  (stream_pair[5].erase),
    .out_c_sof    (stream_pair[5].sof),
    .out_c_valid  (stream_write[5]),
    .out_c_credit (stream_credit[5])
  );

  // CHANNEL 2
  ldm_channel u_chan2 (
    .sys_clk      (sys_clk_trunk),
    .smp_clk      (smp_clk_trunk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .clk_sel      (clk_sel),
    .clk_ack      (mux_ack[7:6]),
    .quiesce      (port_quiesce),
    .in_i         (ch2_in_i),
    .in_q         (ch2_in_q),
    .in_csi       (ch2_in_csi),
    .in_seg       (ch2_in_seg),
    .in_sof       (ch2_in_sof),
    .in_cfg       (ch2_in_cfg),
    .in_valid     (ch2_in_valid),
    .in_ready     (ch2_in_ready),
    .err          (ch2_err),
    .cfg_data     (cfg_data[2]),
    .cfg_last     (cfg_last[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_ready    (cfg_ready[2]),
    .par_data     (par_data),
    .par_last     (par_last),
    .par_valid    (par_valid[2]),
    .par_done     (par_done[2]),
    .out_a_data   (stream_pair[6].data),
    .out_a_erase  (stream_pair[6].erase),
    .out_a_sof    (stream_pair[6].sof),
    .out_a_valid  (stream_write[6]),
    .out_a_credit (stream_credit[6]),
    .out_b_data   (stream_pair[7].data),
    .out_b_erase  (stream_pair[7].erase),
    .out_b_sof    (stream_pair[7].sof),
    .out_b_valid  (stream_write[7]),
    .out_b_credit (stream_credit[7]),
    .out_c_data   (stream_pair[8].data),
    .out_c_erase  (stream_pair[8].erase),
    .out_c_sof    (stream_pair[8].sof),
    .out_c_valid  (stream_write[8]),
    .out_c_credit (stream_credit[8])
  );

  // CHANNEL 3
  ldm_channel u_chan3 (
    .sys_clk      (sys_clk_trunk),
    .smp_clk      (smp_clk_trunk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .clk_sel      (clk_sel),
    .clk_ack      (mux_ack[9:8]),
    .quiesce      (port_quiesce),
    .in_i         (ch3_in_i),
    .in_q         (ch3_in_q),
    .in_csi       (ch3_in_csi),
    .in_seg       (ch3_in_seg),
    .in_sof       (ch3_in_sof),
    .in_cfg       (ch3_in_cfg),
    .in_valid     (ch3_in_valid),
    .in_ready     (ch3_in_ready),
    .err          (ch3_err),
    .cfg_data     (cfg_data[3]),
    .cfg_last     (cfg_last[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_ready    (cfg_ready[3]),
    .par_data     (par_data),
    .par_last     (par_last),
    .par_valid    (par_valid[3]),
    .par_done     (par_done[3]),
    .out_a_data   (stream_pair[9].data),
    .out_a_erase  (stream_pair[9].erase),
    .out_a_sof    (stream_pair[9].sof),
    .out_a_valid  (stream_write[9]),
    .out_a_credit (stream_credit[9]),
    .out_b_data   (stream_pair[10].data),
    .out_b_erase  (stream_pair[10].erase),
    .out_b_sof    (stream_pair[10].sof),
    .out_b_valid  (stream_write[10]),
    .out_b_credit (stream_credit[10]),
    .out_c_data   (stream_pair[11].data),
    .out_c_erase  (stream_pair[11].erase),
    .out_c_sof    (stream_pair[11].sof),
    .out_c_valid  (stream_write[11]),
    .out_c_credit (stream_credit[11])
  );

  // SKID FIFOS
  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    ldm_skid_fifo u_fifo (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .write      (stream_write[stream]),
      .write_pair (stream_pair[stream]),
      .head_valid (head_valid[stream]),
      .head_pair  (head_pair[stream]),
      .pop        (pop[stream]),
      .credit     (stream_credit[stream])
    );
  end

  // ALLOCATOR
  ldm_allocator u_allocator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .quiesce       (quiesce),
    .head_valid    (head_valid),
    .head_pair     (head_pair),
    .pop           (pop),
    .table_write   (table_write),
    .table_stream  (table_stream),
    .table_decoder (table_decoder),
    .vd_valid      (vd_valid),
    .vd_ready      (vd_ready),
    .vd_data       (vd_data),
    .vd_erase      (vd_erase),
    .vd_stream     (vd_stream),
    .vd_sof        (vd_sof)
  );

  // CONFIGURATION DECODER
  ldm_cfg_dec u_cfg_dec (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .cfg_ready     (cfg_ready),
    .par_data      (par_data),
    .par_last      (par_last),
    .par_valid     (par_valid),
    .par_done      (par_done),
    .quiesce       (quiesce),
    .table_write   (table_write),
    .table_stream  (table_stream),
    .table_decoder (table_decoder),
    .sw_req        (sw_req),
    .sw_target     (sw_target),
    .sw_ack        (sw_ack)
  );

  // DECODER PORTS

  assign vd0_data   = vd_data[0];
  assign vd0_erase  = vd_erase[0];
  assign vd0_stream = vd_stream[0];
  assign vd0_sof    = vd_sof[0];
  assign vd0_valid  = vd_valid[0];

  assign vd1_data   = vd_data[1];
  assign vd1_erase  = vd_erase[1];
  assign vd1_stream = vd_stream[1];
  assign vd1_sof    = vd_sof[1];
  assign vd1_valid  = vd_valid[1];

  assign vd2_data   = vd_data[2];
  assign vd2_erase  = vd_erase[2];
  assign vd2_stream = vd_stream[2];
  assign vd2_sof    = vd_sof[2];
  assign vd2_valid  = vd_valid[2];

  assign vd3_data   = vd_data[3];
  assign vd3_erase  = vd_erase[3];
  assign vd3_stream = vd_stream[3];
  assign vd3_sof    = vd_sof[3];
  assign vd3_valid  = vd_valid[3];

  assign vd4_data   = vd_data[4];
  assign vd4_erase  = vd_erase[4];
  assign vd4_stream = vd_stream[4];
  assign vd4_sof    = vd_sof[4];
  assign vd4_valid  = vd_valid[4];

  assign vd5_data   = vd_data[5];
  assign vd5_erase  = vd_erase[5];
  assign vd5_stream = vd_stream[5];
  assign vd5_sof    = vd_sof[5];
  assign vd5_valid  = vd_valid[5];

  assign vd_ready = {vd5_ready, vd4_ready, vd3_ready, vd2_ready, vd1_ready, vd0_ready};

endmodule
