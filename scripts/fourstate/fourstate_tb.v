`timescale 1ns/1ps
module fourstate_tb;

  reg         sys_clk;
  reg         smp_clk;
  reg         scan_clk;
  reg         rst_n;
  reg  [1:0]  nbr_clk_ack;
  wire [17:0] scan_out;
  wire        sys_clk_req;
  wire        nbr_clk_sel;

  reg  [9:0]  in_i [0:3];
  reg  [9:0]  in_q [0:3];
  reg  [5:0]  in_csi [0:3];
  reg  [3:0]  in_seg [0:3];
  reg  [3:0]  in_sof;
  reg  [3:0]  in_cfg;
  reg  [3:0]  in_valid;
  wire [3:0]  in_ready;
  wire [3:0]  err;
  wire [5:0]  vd_valid;
  reg  [5:0]  vd_ready;
  wire [7:0]  vd_data [0:5];
  wire [1:0]  vd_erase [0:5];
  wire [3:0]  vd_stream [0:5];
  wire [5:0]  vd_sof;

  passaic_ldm dut (
    .sys_clk      (sys_clk),
    .smp_clk      (smp_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (18'd0),
    .scan_out     (scan_out),
    .sys_clk_req  (sys_clk_req),
    .nbr_clk_sel  (nbr_clk_sel),
    .nbr_clk_ack  (nbr_clk_ack),
    .ch0_in_i     (in_i[0]),
    .ch0_in_q     (in_q[0]),
    .ch0_in_csi   (in_csi[0]),
    .ch0_in_seg   (in_seg[0]),
    .ch0_in_sof   (in_sof[0]),
    .ch0_in_cfg   (in_cfg[0]),
    .ch0_in_valid (in_valid[0]),
    .ch0_in_ready (in_ready[0]),
    .ch0_err      (err[0]),
    .ch1_in_i     (in_i[1]),
    .ch1_in_q     (in_q[1]),
    .ch1_in_csi   (in_csi[1]),
    .ch1_in_seg   (in_seg[1]),
    .ch1_in_sof   (in_sof[1]),
    .ch1_in_cfg   (in_cfg[1]),
    .ch1_in_valid (in_valid[1]),
    .ch1_in_ready (in_ready[1]),
    .ch1_err      (err[1]),
    .ch2_in_i     (in_i[2]),
    .ch2_in_q     (in_q[2]),
    .ch2_in_csi   (in_csi[2]),
    .ch2_in_seg   (in_seg[2]),
    .ch2_in_sof   (in_sof[2]),
    .ch2_in_cfg   (in_cfg[2]),
    .ch2_in_valid (in_valid[2]),
    .ch2_in_ready (in_ready[2]),
    .ch2_err      (err[2]),
    .ch3_in_i     (in_i[3]),
    .ch3_in_q     (in_q[3]),
    .ch3_in_csi   (in_csi[3]),
    .ch3_in_seg   (in_seg[3]),
    .ch3_in_sof   (in_sof[3]),
    .ch3_in_cfg   (in_cfg[3]),
    .ch3_in_valid (in_valid[3]),
    .ch3_in_ready (in_ready[3]),
    .ch3_err      (err[3]),
    .vd0_data     (vd_data[0]),
    .vd0_erase    (vd_erase[0]),
    .vd0_stream   (vd_stream[0]),
    .vd0_sof      (vd_sof[0]),
    .vd0_valid    (vd_valid[0]),
    .vd0_ready    (vd_ready[0]),
    .vd1_data     (vd_data[1]),
    .vd1_erase    (vd_erase[1]),
    .vd1_stream   (vd_stream[1]),
    .vd1_sof      (vd_sof[1]),
    .vd1_valid    (vd_valid[1]),
    .vd1_ready    (vd_ready[1]),
    .vd2_data     (vd_data[2]),
    .vd2_erase    (vd_erase[2]),
    .vd2_stream   (vd_stream[2]),
    .vd2_sof      (vd_sof[2]),
    .vd2_valid    (vd_valid[2]),
    .vd2_ready    (vd_ready[2]),
    .vd3_data     (vd_data[3]),
    .vd3_erase    (vd_erase[3]),
    .vd3_stream   (vd_stream[3]),
    .vd3_sof      (vd_sof[3]),
    .vd3_valid    (vd_valid[3]),
    .vd3_ready    (vd_ready[3]),
    .vd4_data     (vd_data[4]),
    .vd4_erase    (vd_erase[4]),
    .vd4_stream   (vd_stream[4]),
    .vd4_sof      (vd_sof[4]),
    .vd4_valid    (vd_valid[4]),
    .vd4_ready    (vd_ready[4]),
    .vd5_data     (vd_data[5]),
    .vd5_erase    (vd_erase[5]),
    .vd5_stream   (vd_stream[5]),
    .vd5_sof      (vd_sof[5]),
    .vd5_valid    (vd_valid[5]),
    .vd5_ready    (vd_ready[5])
  );

  // CLOCKS
  initial begin
    sys_clk = 1'b0;
    forever #4.3475 sys_clk = ~sys_clk;
  end

  initial begin
    smp_clk = 1'b0;
    #1.7;
    forever #15.3805 smp_clk = ~smp_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // CONTROL OUTPUT CHECK
  reg checking;
  integer errors;

  task report;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("FOURSTATE FAIL: %0s is %b at %0.3f ns", name, value, $realtime);
        errors = errors + 1;
      end
    end
  endtask

  task check_controls;
    integer channel;
    begin
      report("ch0_in_ready", in_ready[0]);
      report("ch1_in_ready", in_ready[1]);
      report("ch2_in_ready", in_ready[2]);
      report("ch3_in_ready", in_ready[3]);
      report("ch0_err", err[0]);
      report("ch1_err", err[1]);
      report("ch2_err", err[2]);
      report("ch3_err", err[3]);
      report("vd0_valid", vd_valid[0]);
      report("vd1_valid", vd_valid[1]);
      report("vd2_valid", vd_valid[2]);
      report("vd3_valid", vd_valid[3]);
      report("vd4_valid", vd_valid[4]);
      report("vd5_valid", vd_valid[5]);
      report("sys_clk_req", sys_clk_req);
      report("nbr_clk_sel", nbr_clk_sel);
      // Every carrier here is on segment 0, which the reset set maps to layer A, so none is discarded.
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (err[channel] === 1'b1) begin
          $display("FOURSTATE FAIL: ch%0d_err high with no carrier discarded at %0.3f ns", channel, $realtime);
          errors = errors + 1;
        end
      end
      if (errors > 0) begin
        $display("FOURSTATE FAIL: %0d unknown control outputs", errors);
        $finish;
      end
    end
  endtask

  initial begin
    #100000.0;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

  always @(posedge smp_clk) if (checking) check_controls;
  always @(negedge smp_clk) if (checking) check_controls;
  always @(posedge sys_clk) if (checking) check_controls;

  // NEIGHBOURS
  // Both neighbours report the source a few smp_clk cycles after nbr_clk_sel moves.
  reg [3:0] ack_delay;
  always @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_clk_ack <= 2'b00;
      ack_delay <= 4'd0;
    end else if (nbr_clk_sel !== nbr_clk_ack[0]) begin
      ack_delay <= ack_delay + 4'd1;
      if (ack_delay == 4'd6) begin
        nbr_clk_ack <= {2{nbr_clk_sel}};
        ack_delay <= 4'd0;
      end
    end
  end

  always @(posedge smp_clk) vd_ready <= #1 {vd_ready[4:0], ~vd_ready[5]};

  // CARRIERS
  // Every channel offers segment-0 carriers on the clock that nbr_clk_sel names.
  reg     carriers_on;
  reg     packet_on;
  reg [3:0] ready_seen;
  integer sent [0:3];

  task offer_next;
    input integer c;
    begin
      in_valid[c] <= #1 carriers_on;
      in_cfg[c]   <= #1 1'b0;
      in_sof[c]   <= #1 (sent[c] == 0);
      in_seg[c]   <= #1 4'd0;
      in_i[c]     <= #1 (sent[c] * 37) & 10'h3ff;
      in_q[c]     <= #1 (sent[c] * 91 + c) & 10'h3ff;
      in_csi[c]   <= #1 6'd40;
    end
  endtask

  task carrier_edge;
    integer c;
    begin
      for (c = 0; c < 4; c = c + 1) begin
        if (c != 0 || !packet_on) begin
          if (in_valid[c] === 1'b1 && ready_seen[c] === 1'b1) sent[c] = sent[c] + 1;
          offer_next(c);
        end
      end
    end
  endtask

  // in_ready is sampled half a cycle early, where it cannot race the edge.
  always @(negedge smp_clk) if (nbr_clk_sel === 1'b0) ready_seen = in_ready;
  always @(negedge sys_clk) if (nbr_clk_sel === 1'b1) ready_seen = in_ready;

  always @(posedge smp_clk) if (nbr_clk_sel === 1'b0 && rst_n) carrier_edge;
  always @(posedge sys_clk) if (nbr_clk_sel === 1'b1 && rst_n) carrier_edge;

  task active_posedge;
    begin
      if (nbr_clk_sel === 1'b1) @(posedge sys_clk);
      else @(posedge smp_clk);
    end
  endtask

  task active_negedge;
    begin
      if (nbr_clk_sel === 1'b1) @(negedge sys_clk);
      else @(negedge smp_clk);
    end
  endtask

  // A rate-mode packet on channel 0, on the clock that the block runs from.
  task rate_mode;
    input full;
    integer n;
    begin
      carriers_on = 1'b0;
      repeat (20) @(posedge smp_clk);
      packet_on = 1'b1;
      for (n = 0; n < 2; n = n + 1) begin
        active_posedge;
        in_cfg[0]   <= #1 1'b1;
        in_valid[0] <= #1 1'b1;
        in_i[0]     <= #1 (n == 0) ? 10'h031 : {9'd0, full};
        active_negedge;
        while (in_ready[0] !== 1'b1) active_negedge;
      end
      active_posedge;
      in_valid[0] <= #1 1'b0;
      in_cfg[0]   <= #1 1'b0;
      #2;
      packet_on = 1'b0;
      n = 0;
      while ((nbr_clk_sel !== full || nbr_clk_ack !== {2{full}} || in_ready[0] !== 1'b1) && n < 2000) begin
        @(posedge smp_clk);
        n = n + 1;
      end
      if (n == 2000) begin
        $display("FOURSTATE FAIL: the switch to %0s did not finish", full ? "full-seg" : "partial reception");
        errors = errors + 1;
      end
    end
  endtask

  integer c;
  initial begin
    checking = 1'b0;
    packet_on = 1'b0;
    ready_seen = 4'd0;
    errors = 0;
    carriers_on = 1'b0;
    vd_ready = 6'b010101;
    for (c = 0; c < 4; c = c + 1) begin
      sent[c] = 0;
      in_valid[c] = 1'b0;
      in_cfg[c] = 1'b0;
      in_sof[c] = 1'b0;
      in_seg[c] = 4'd0;
      in_i[c] = 10'd0;
      in_q[c] = 10'd0;
      in_csi[c] = 6'd0;
    end

    // Reset of the minimum length, 4 smp_clk cycles. It falls at 1 ns so that
    // every process already waits for the edge.
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #123.1;
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (20) @(posedge smp_clk);
    carriers_on = 1'b1;
    repeat (100) @(posedge smp_clk);
    rate_mode(1'b1);
    carriers_on = 1'b1;
    repeat (200) @(posedge sys_clk);
    rate_mode(1'b0);
    repeat (50) @(posedge smp_clk);

    $display("carriers taken: %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown control output samples", errors);
    $finish;
  end

endmodule
