module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SYS_PERIOD  = 8.695;
  localparam realtime SMP_PERIOD  = 30.761;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_MIN   = 123.1;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int      QUIET_CYCLES = 3000;
  localparam int      ACK_DELAY    = 3;
  localparam int      HIST_BINS    = 16;
  localparam int      RING         = 1024;

  typedef struct packed {
    logic       cfg;
    logic       sof;
    logic [3:0] seg;
    logic [9:0] i;
    logic [9:0] q;
    logic [5:0] csi;
  } beat_t;

  typedef struct packed {
    logic [7:0]  data;
    logic [1:0]  erase;
    logic        sof;
    logic [63:0] cycle;
  } launch_t;

  // DUT PORTS
  logic        sys_clk;
  logic        smp_clk;
  logic        scan_clk;
  logic        rst_n;
  logic [17:0] scan_out;
  logic        sys_clk_req;
  logic        nbr_clk_sel;
  logic [1:0]  nbr_clk_ack;

  logic [9:0]  in_i     [4];
  logic [9:0]  in_q     [4];
  logic [5:0]  in_csi   [4];
  logic [3:0]  in_seg   [4];
  logic        in_sof   [4];
  logic        in_cfg   [4];
  logic        in_valid [4];
  logic        in_ready [4];
  logic        err      [4];

  logic [7:0]  vd_data   [6];
  logic [1:0]  vd_erase  [6];
  logic [3:0]  vd_stream [6];
  logic        vd_sof    [6];
  logic        vd_valid  [6];
  logic        vd_ready  [6];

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

  // SETTINGS
  int latency_max;
  int min_pairs;
  int carriers;
  int seed;
  int trace;

  // CLOCKS
  initial begin
    sys_clk = 1'b0;
    #3.1;
    forever #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
  end

  initial begin
    smp_clk = 1'b0;
    #2.0;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // NEIGHBOURS
  // Both neighbours report the new source a few smp_clk cycles after nbr_clk_sel moves.
  int ack_count;
  always @(posedge smp_clk) begin
    if (!rst_n) begin
      ack_count <= 0;
      nbr_clk_ack <= 2'b00;
    end else if (nbr_clk_ack != {2{nbr_clk_sel}}) begin
      ack_count <= ack_count + 1;
      if (ack_count >= ACK_DELAY) begin
        nbr_clk_ack <= {2{nbr_clk_sel}};
        ack_count <= 0;
      end
    end else begin
      ack_count <= 0;
    end
  end

  // CHANNEL DRIVERS
  // A beat is taken at a core_clk edge with valid and ready high. Both are read at the falling
  // edge before, and the next beat is put on the pins just after the rising edge.
  beat_t queue [4][$];
  bit    taken [4];
  int    accepted [4];

  function automatic beat_t config_beat(logic [7:0] value);
    beat_t beat;
    beat = '0;
    beat.cfg = 1'b1;
    beat.i = {2'b00, value};
    return beat;
  endfunction

  function automatic beat_t carrier_beat(bit sof);
    beat_t beat;
    beat.cfg = 1'b0;
    beat.sof = sof;
    beat.seg = ($urandom % 2 == 0) ? 4'd0 : 4'(1 + $urandom % 12);
    beat.i = 10'($urandom);
    beat.q = 10'($urandom);
    beat.csi = 6'($urandom);
    return beat;
  endfunction

  task automatic present(int c);
    beat_t beat;
    if (queue[c].size() == 0) begin
      in_valid[c] = 1'b0;
      return;
    end
    beat = queue[c][0];
    in_valid[c] = 1'b1;
    in_cfg[c] = beat.cfg;
    in_sof[c] = beat.sof;
    in_seg[c] = beat.seg;
    in_i[c] = beat.i;
    in_q[c] = beat.q;
    in_csi[c] = beat.csi;
  endtask

  always @(negedge dut.core_clk) begin
    for (int c = 0; c < 4; c++) taken[c] = rst_n && in_valid[c] && in_ready[c];
  end

  always @(posedge dut.core_clk) begin
    #(DRIVE_DELAY);
    for (int c = 0; c < 4; c++) begin
      if (taken[c]) begin
        void'(queue[c].pop_front());
        accepted[c]++;
      end
      taken[c] = 1'b0;
      present(c);
    end
  end

  task automatic send(int c, beat_t beat);
    queue[c].push_back(beat);
  endtask

  task automatic wait_empty(int c);
    while (queue[c].size() != 0) @(posedge dut.core_clk);
  endtask

  // MEASUREMENT
  // Every signal is read at the falling edge of the top's core_clk. A pair launched at edge 0
  // and offered from edge 2 on counts 2 cycles.
  longint  cycle;
  longint  last_launch;
  // Pairs in flight are kept in rings. This Verilator lost pop_front and delete on an element
  // of an array of queues of structs here.
  launch_t flight [12][RING];
  longint  written [12];
  longint  read [12];
  longint  hist [12][HIST_BINS];
  longint  measured [12];
  int      largest [12];
  int      mismatches;
  int      lost;
  logic [11:0] port_streams [6];

  always @(posedge dut.core_clk) cycle++;

  launch_t launch;
  launch_t oldest;
  int      port_stream;
  int      latency;
  int      slow_shown;
  int      last_port [12];
  longint  contention;

  always @(negedge dut.core_clk) begin
    if (rst_n) begin
      for (int s = 0; s < 12; s++) begin
        if (dut.stream_write[s]) begin
          launch.data = dut.stream_pair[s].data;
          launch.erase = dut.stream_pair[s].erase;
          launch.sof = dut.stream_pair[s].sof;
          launch.cycle = cycle;
          if (written[s] - read[s] >= RING) mismatches++;
          flight[s][written[s] % RING] = launch;
          written[s]++;
          last_launch = cycle;
          if (trace > 0) begin
            trace--;
            $display("%0d launch s%0d %02h/%0d/%0d", cycle, s, launch.data, launch.erase, launch.sof);
          end
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (vd_valid[k] && vd_ready[k]) begin
          port_stream = int'(vd_stream[k]);
          if (trace > 0) begin
            trace--;
            $display("%0d vd%0d s%0d %02h/%0d/%0d", cycle, k, port_stream, vd_data[k], vd_erase[k], vd_sof[k]);
          end
          if (port_stream > 11 || written[port_stream] == read[port_stream]) begin
            mismatches++;
            if (mismatches <= 10) $display("vd%0d: pair of stream %0d that no partition launched", k, port_stream);
          end else begin
            port_streams[k][port_stream] = 1'b1;
            oldest = flight[port_stream][read[port_stream] % RING];
            read[port_stream]++;
            if (oldest.data != vd_data[k] || oldest.erase != vd_erase[k] || oldest.sof != vd_sof[k]) begin
              mismatches++;
              if (mismatches <= 10) begin
                $display("vd%0d stream %0d: got %02h/%0d/%0d, launched %02h/%0d/%0d", k, port_stream, vd_data[k],
                         vd_erase[k], vd_sof[k], oldest.data, oldest.erase, oldest.sof);
              end
            end
            latency = int'(cycle - longint'(oldest.cycle));
            if (latency > 2 && slow_shown < 20) begin
              slow_shown++;
              $display("pair of stream %0d on vd%0d at cycle %0d: %0d cycles, sof %0d, pair %0d of its stream",
                       port_stream, k, cycle, latency, oldest.sof, read[port_stream] - 1);
            end
            last_port[port_stream] = k;
            hist[port_stream][latency < HIST_BINS ? latency : HIST_BINS - 1]++;
            measured[port_stream]++;
            if (latency > largest[port_stream]) largest[port_stream] = latency;
          end
        end
      end
      for (int k = 0; k < 6; k++) begin
        int busy;
        busy = 0;
        for (int s = 0; s < 12; s++) if (last_port[s] == k && written[s] != read[s]) busy++;
        if (busy > 1) contention++;
      end
    end
  end

  // STIMULUS
  task automatic wait_core(int count);
    repeat (count) @(posedge dut.core_clk);
  endtask

  task automatic wait_quiet();
    longint start;
    do begin
      start = last_launch;
      wait_core(QUIET_CYCLES);
    end while (last_launch != start);
  endtask

  task automatic load_carriers(int c);
    for (int n = 0; n < carriers; n++) queue[c].push_back(carrier_beat(n % 1024 == 0));
  endtask

  task automatic switch_to_full();
    realtime limit;
    send(0, config_beat(8'h31));
    send(0, config_beat(8'h01));
    limit = $realtime + 100000.0;
    forever begin
      @(posedge smp_clk);
      if (nbr_clk_sel === 1'b1 && nbr_clk_ack == 2'b11 && in_ready[0] && in_ready[1] && in_ready[2]
          && in_ready[3] && queue[0].size() == 0) begin
        break;
      end
      if ($realtime > limit) begin
        $display("the block did not reach full-seg");
        $display("LATENCY FAIL");
        $finish;
      end
    end
  endtask

  // The same run plays two halves so that every decoder serves one stream at a time. Channels 0
  // and 2 use the reset table. Channels 1 and 3 then swap the decoders of their A streams, so
  // their first pairs carry a table change at sof.
  task automatic run_traffic();
    load_carriers(0);
    load_carriers(2);
    wait_empty(0);
    wait_empty(2);
    wait_quiet();
    send(1, config_beat(8'h42));
    send(1, config_beat(8'h35));
    send(1, config_beat(8'h94));
    wait_empty(1);
    wait_core(200);
    load_carriers(1);
    load_carriers(3);
    wait_empty(1);
    wait_empty(3);
    wait_quiet();
  endtask

  // REPORT
  task automatic report();
    int  overall;
    int  used;
    bit  pass;
    longint total [HIST_BINS];
    pass = 1'b1;
    overall = 0;
    used = 0;
    for (int b = 0; b < HIST_BINS; b++) total[b] = 0;
    for (int s = 0; s < 12; s++) begin
      string line;
      if (written[s] == 0 && measured[s] == 0) continue;
      used++;
      line = $sformatf("stream %2d: %6d pairs, largest %0d, distribution", s, measured[s], largest[s]);
      for (int b = 0; b < HIST_BINS; b++) begin
        total[b] += hist[s][b];
        if (hist[s][b] != 0) line = {line, $sformatf(" %0d:%0d", b, hist[s][b])};
      end
      $display("%s", line);
      if (largest[s] > overall) overall = largest[s];
      if (measured[s] < min_pairs) begin
        $display("stream %0d: only %0d pairs measured, %0d needed", s, measured[s], min_pairs);
        pass = 1'b0;
      end
      if (written[s] != read[s]) begin
        $display("stream %0d: %0d launched pairs never reached a decoder port", s, written[s] - read[s]);
        lost += int'(written[s] - read[s]);
        pass = 1'b0;
      end
    end
    for (int k = 0; k < 6; k++) begin
      string line;
      line = $sformatf("vd%0d streams", k);
      for (int s = 0; s < 12; s++) if (port_streams[k][s]) line = {line, $sformatf(" %0d", s)};
      $display("%s", line);
    end
    begin
      string line;
      line = "all streams: distribution";
      for (int b = 0; b < HIST_BINS; b++) if (total[b] != 0) line = {line, $sformatf(" %0d:%0d", b, total[b])};
      $display("%s", line);
    end
    $display("FIGURE largest_latency %0d", overall);
    $display("streams with traffic %0d, limit %0d cycles, mismatches %0d, lost %0d, cycles with contention %0d",
             used, latency_max, mismatches, lost, contention);
    for (int c = 0; c < 4; c++) $display("ch%0d: %0d beats accepted", c, accepted[c]);
    for (int c = 0; c < 4; c++) if (err[c]) begin
      $display("ch%0d_err is set", c);
      pass = 1'b0;
    end
    if (used < 8) begin
      $display("only %0d streams carried traffic, 8 expected", used);
      pass = 1'b0;
    end
    if (mismatches != 0) pass = 1'b0;
    if (contention != 0) pass = 1'b0;
    if (overall > latency_max) begin
      $display("largest latency %0d cycles is above the limit of %0d", overall, latency_max);
      pass = 1'b0;
    end
    if (pass) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 4;
    if (!$value$plusargs("min_pairs=%d", min_pairs)) min_pairs = 2000;
    if (!$value$plusargs("carriers=%d", carriers)) carriers = 6000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = 1'b0;
      in_cfg[c] = 1'b0;
      in_sof[c] = 1'b0;
      in_seg[c] = '0;
      in_i[c] = '0;
      in_q[c] = '0;
      in_csi[c] = '0;
      taken[c] = 1'b0;
      accepted[c] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      vd_ready[k] = 1'b1;
      port_streams[k] = '0;
    end
    for (int s = 0; s < 12; s++) begin
      measured[s] = 0;
      written[s] = 0;
      last_port[s] = -1;
      read[s] = 0;
      largest[s] = 0;
      for (int b = 0; b < HIST_BINS; b++) hist[s][b] = 0;
    end
    cycle = 0;
    last_launch = 0;
    mismatches = 0;
    slow_shown = 0;
    contention = 0;
    lost = 0;

    // Power-up from an unknown state takes a second reset, because core_clk is gated off in
    // reset and a register clears only on a reset edge.
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    repeat (20) @(posedge smp_clk);
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    repeat (20) @(posedge smp_clk);

    switch_to_full();
    $display("full-seg reached at %0.1f ns", $realtime);
    run_traffic();
    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("watchdog: the run did not finish");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
