module ldm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILES
  localparam int BEAT_WORDS   = 1 << 17;
  localparam int PAIR_WORDS   = 1 << 20;
  localparam int HEADER_WORDS = 21;

  localparam int OP_BEAT    = 0;
  localparam int OP_SYNC    = 1;
  localparam int OP_DRAIN   = 2;
  localparam int OP_NOSTALL = 3;
  localparam int OP_MEASURE = 4;
  localparam int OP_EPOCH   = 5;
  localparam int OP_IDLE    = 6;
  localparam int OP_END     = 7;
  localparam int OP_JUMP    = 8;
  localparam int OP_WINDOW  = 9;

  localparam int C_SYNC_WAIT   = 1;
  localparam int C_RELEASE     = 2;
  localparam int C_WAIT_PS     = 3;
  localparam int C_RESET       = 4;
  localparam int C_SYSCLK      = 5;
  localparam int C_ACKDELAY    = 6;
  localparam int C_READY       = 7;
  localparam int C_CHECK_STUCK = 8;
  localparam int C_WAIT_MODE   = 9;
  localparam int C_RESET_SWEEP = 10;
  localparam int C_RATE        = 11;
  localparam int C_END         = 12;
  localparam int C_CLOCK       = 13;
  localparam int C_CAPTURE     = 14;
  localparam int C_HOLD_SWITCH = 15;

  localparam int W_MARK  = 0;
  localparam int W_EPOCH = 1;
  localparam int W_END   = 2;
  localparam int W_ROUTE = 3;

  localparam int SYSCLK_RUN       = 0;
  localparam int SYSCLK_STOP_LOW  = 1;
  localparam int SYSCLK_STOP_HIGH = 2;
  localparam int SYSCLK_FOLLOW    = 3;

  localparam int READY_ALL         = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_HOLD        = 2;
  localparam int READY_RANDOM_SOME = 3;

  // TIMING
  localparam realtime SMP_PERIOD  = 30.761;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime CLOCK_SKEW  = 0.010;     // DUT clock pins lag the bench's own edges
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime RESET_MIN   = 123.1;     // 4 smp_clk cycles
  localparam realtime STALL_LIMIT = 200000.0;  // ns without any transfer
  localparam realtime QUIET_TIME  = 3000.0;
  localparam int NEIGHBOUR_SWITCH_CYCLES = 3;
  localparam realtime LAG_MIN     = 1000.0;   // a neighbour hears nbr_clk_sel 1 to 3 us late after a reset
  localparam int      LAG_SPAN_NS = 2000;
  localparam int      UNHEARD_MAX = 8;
  localparam int ERR_LATENCY     = 32;
  localparam int STUCK_SYS_EDGES = 16;

  // ROUTE CHANGES
  localparam int TRAIL_MAX = 2;              // pairs a port stage may still hold for the old route
  localparam int OWED_MAX  = 8;

  logic [43:0] beats [BEAT_WORDS];
  logic [11:0] pairs [PAIR_WORDS];
  string case_name;
  int channel_start [4];
  int control_start;
  int stream_start [12];
  realtime watchdog_ns;
  int seed;

  // DUT PORTS
  logic        tb_sys;
  logic        tb_smp;
  logic        sys_clk;
  logic        smp_clk;
  logic        scan_clk;
  logic        rst_n;
  logic        test_mode;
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
    .test_mode    (test_mode),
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

  // BENCH STATE
  bit      failed;
  int      failures;
  int      max_fail;
  bit      started;
  bit      powerup;                   // first reset from the start state: not judged
  bit      in_reset;
  realtime reset_time;
  int      reset_gen;
  int      epoch;
  realtime last_progress;

  // clocks
  bit      capture;                   // test_mode high and scan_en low: the block runs from scan_clk
  realtime smp_period;                // the bench's sample clock, smp_clk or in capture scan_clk
  bit      smp_run;
  int      release_edges;             // sample clock edges since the reset ended in capture
  int      settle_edges;              // smp_clk edges since the reset ended, outside capture
  int      hold_stream;               // hold the sample clock after this stream's next pairs
  int      hold_count;
  realtime sys_period;
  realtime sys_phase;
  bit      sys_run;
  logic    sys_hold;
  int      sys_mode;
  int      sys_edges_requested;        // consecutive sys_clk edges while sys_clk_req is high
  int      follow_count;
  logic    follow_level;

  // neighbours: 0 equalizer, 1 decoder pool
  logic    nb_sel [2];
  int      nb_wait [2];
  int      nb_ack_count [2];
  int      ack_delay [2];
  logic    next_ack [2];
  bit      pend [2];
  realtime pend_time [2];
  int      pend_gen [2];
  realtime nb_time [2];
  bit      lagging [2];
  realtime lag [2];
  realtime lag_end [2];
  logic    heard [2];                 // nbr_clk_sel as the neighbour has heard it
  int      unheard_count [2];
  realtime unheard_time [2][UNHEARD_MAX];
  logic    unheard_value [2][UNHEARD_MAX];
  bit      returning;                 // a neighbour was on sys_clk at the last reset
  int      lag_seed;                  // own sequence, so that the other random draws stay as they were
  longint  eq_cycle;
  longint  vd_cycle;

  // channel drivers
  int          pos [4];
  bit          offer [4];
  bit          gap_done [4];
  int          idle_left [4];
  bit          done [4];
  int          parked [4];
  int          released;
  bit          next_valid [4];
  logic [43:0] next_word [4];
  int          barrier_low [4];          // 1 after a packet's last byte, 2 after a swap
  bit          nostall_on [4];
  bit          nostall_armed [4];
  bit          measure_on [4];
  bit          measure_started [4];
  longint      measure_first [4];
  longint      measure_last [4];
  longint      symbol_cycles [4];
  bit          discard_seen [4];
  longint      discard_cycle [4];
  bit          err_seen [4];
  longint      accepted [4];
  int          swaps_accepted;           // sof beats that swap a set, all channels
  realtime     accept_time [4];
  bit          switch_wait [4];          // a switching packet's last byte taken, in_ready not yet high again
  bit          window_on [4];
  longint      window_start [4];
  longint      window_limit [4];
  longint      window_first [4];
  bit          window_late [4];

  // streams
  int     ptr [12];
  int     cur_dec [12];
  longint received [12];
  int          owed_count [12];              // pairs passed at a change of route and not yet taken
  logic [11:0] owed_word [12][OWED_MAX];
  int          owed_decoder [12][OWED_MAX];
  longint      owed_index [12][OWED_MAX];
  bit     rate_on [12];
  bit     rate_started [12];
  int     rate_port [12];
  longint rate_pairs [12];
  longint rate_cycles [12];

  // decoder ports
  int          ready_mode;
  int          ready_prob;
  logic [5:0]  ready_mask;
  bit          next_ready [6];
  bit          taken [6];
  bit          held [6];
  logic [14:0] held_bundle [6];
  bit          withdrawn [6];
  logic [14:0] withdrawn_bundle [6];
  longint      port_pairs [6];
  longint      withdrawals;
  int          resets;
  int          resets_in_switch;

  // clock switches
  bit      sw_active;                 // withdrawals allowed, sys_clk_req and nbr_clk_sel may move
  bit      sw_measuring;
  int      sw_target;
  int      sw_channel;
  realtime sw_time;
  int      sw_count;
  realtime sw_length [2];
  logic    last_sel;
  logic    last_req;

  // FAILURE
  // The first failure ends the run. A local diagnosis may go on past more with +max_fail=N.
  function automatic void fail(string what);
    failures++;
    if (failed) return;
    $display("BENCH FAIL: %s (case %s, %0.3f ns, epoch %0d)", what, case_name, $realtime, epoch);
    if (failures > 1 && failures < max_fail) return;
    for (int c = 0; c < 4; c++) begin
      $display("  ch%0d op %0d word %011h offer %0d ready %0d accepted %0d", c, pos[c], beats[pos[c]],
               offer[c], in_ready[c], accepted[c]);
    end
    for (int s = 0; s < 12; s++) begin
      $display("  stream %0d received %0d next word %03h decoder %0d owed %0d", s, received[s], pairs[ptr[s]], cur_dec[s],
               owed_count[s]);
    end
    $display("  nbr_clk_sel %0d ack %b sys_clk_req %0d eq_sel %0d vd_sel %0d", nbr_clk_sel, nbr_clk_ack,
             sys_clk_req, nb_sel[0], nb_sel[1]);
    if (failures < max_fail) return;
    failed = 1'b1;
    $finish;
  endfunction

  // CLOCKS
  initial begin
    tb_sys = 1'b0;
    sys_clk = 1'b0;
    sys_run = 1'b1;
    sys_hold = 1'b0;
    if (!$value$plusargs("period_ns=%f", sys_period)) sys_period = 8.695;
    #0.5;
    wait (started);
    if (capture) begin
      sys_run = 1'b0;
      sys_hold = 1'b0;
      sys_mode = SYSCLK_STOP_LOW;
    end
    #(2.0 + sys_phase);
    forever begin
      #(sys_period / 2.0 - CLOCK_SKEW);
      if (sys_run || tb_sys != sys_hold) begin
        tb_sys = ~tb_sys;
      end else if (!capture) begin
        sys_edges_requested = 0;
      end
      #(CLOCK_SKEW);
      sys_clk = tb_sys;
    end
  end

  // In capture the sample clock drives scan_clk and the two source pins stay low. It can be held
  // low between two cycles.
  initial begin
    tb_smp = 1'b0;
    smp_clk = 1'b0;
    #0.5;
    wait (started);
    smp_period = capture ? SCAN_PERIOD : SMP_PERIOD;
    #2.0;
    forever begin
      #(smp_period / 2.0 - CLOCK_SKEW);
      if (smp_run || tb_smp) tb_smp = ~tb_smp;
      #(CLOCK_SKEW);
      if (capture) scan_clk = tb_smp;
      else smp_clk = tb_smp;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #0.5;
    wait (started);
    if (!capture) forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // EDGES
  // In capture the block's entry puts scan_clk on both trunks, so the sample clock also stands for
  // sys_clk: it counts as the requested sys_clk edges, and a neighbour on sys_clk runs from it.
  task automatic count_sys_edge();
    if (sys_clk_req === 1'b1) sys_edges_requested++;
    else sys_edges_requested = 0;
  endtask

  always @(posedge tb_sys) begin
    if (!capture) count_sys_edge();
    reset_checks();
    check_idle_rule();
    if (nb_sel[0] && !capture) eq_edge();
    if (nb_sel[1] && !capture) vd_edge();
  end

  always @(posedge tb_smp) begin
    if (capture) count_sys_edge();
    reset_checks();
    check_idle_rule();
    release_check();
    settle_check();
    smp_checks();
    if (!nb_sel[0] || capture) eq_edge();
    if (!nb_sel[1] || capture) vd_edge();
  end

  always @(posedge sys_clk) begin
    #(DRIVE_DELAY - CLOCK_SKEW);
    apply_due();
  end

  always @(posedge smp_clk) begin
    #(DRIVE_DELAY - CLOCK_SKEW);
    apply_due();
  end

  always @(posedge scan_clk) begin
    if (capture) begin
      #(DRIVE_DELAY - CLOCK_SKEW);
      apply_due();
    end
  end

  // DRIVE
  task automatic apply_due();
    for (int n = 0; n < 2; n++) begin
      if (pend[n] && pend_gen[n] == reset_gen && $realtime >= pend_time[n] + DRIVE_DELAY - 0.0005) begin
        pend[n] = 1'b0;
        if (n == 0) apply_channels();
        else apply_ports();
        nbr_clk_ack[n] = next_ack[n];
      end
    end
  endtask

  task automatic apply_channels();
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = next_valid[c];
      in_cfg[c]   = next_word[c][35];
      in_sof[c]   = next_word[c][34];
      in_seg[c]   = next_word[c][33:30];
      in_i[c]     = next_word[c][29:20];
      in_q[c]     = next_word[c][19:10];
      in_csi[c]   = next_word[c][9:4];
    end
  endtask

  task automatic apply_ports();
    for (int k = 0; k < 6; k++) vd_ready[k] = next_ready[k];
  endtask

  function automatic logic [43:0] junk_word();
    logic [43:0] word;
    word = {$urandom, $urandom};
    return word;
  endfunction

  // A carrier that sets the error flag if it were ever taken.
  function automatic logic [43:0] reset_beat();
    logic [43:0] word;
    word = junk_word();
    word[35] = 1'b0;
    word[34] = 1'b1;
    word[33:30] = 4'd15;
    return word;
  endfunction

  // IDLE RULE
  // Ports stay idle while the block and its neighbours are not all on one source, and while a neighbour has
  // still to hear a change of nbr_clk_sel, since its acknowledge then reports a select that is no longer
  // asked for. It is judged at every edge of either clock, which also covers a neighbour whose clock is
  // stopped.
  function automatic string neighbour_name(int n);
    return n == 0 ? "equalizer" : "decoder pool";
  endfunction

  task automatic check_idle_rule();
    bit mixed;
    int stale;
    string why;
    if (!started || powerup || in_reset) return;
    mixed = 1'b0;
    stale = -1;
    for (int n = 0; n < 2; n++) begin
      if (nbr_clk_sel != nb_sel[n] || nbr_clk_ack[n] != nbr_clk_sel) mixed = 1'b1;
      else if (unheard_count[n] != 0 && stale < 0) stale = n;
    end
    if (!mixed && stale < 0) begin
      for (int c = 0; c < 4; c++) if (in_ready[c] === 1'b1) switch_wait[c] = 1'b0;
      return;
    end
    why = mixed ? "the clocks are not settled"
                : $sformatf("the %s has still to follow nbr_clk_sel from %0.1f ns (acknowledge stale)",
                            neighbour_name(stale), unheard_time[stale][0]);
    for (int c = 0; c < 4; c++) begin
      if (switch_wait[c] && in_ready[c] === 1'b1) begin
        switch_wait[c] = 1'b0;
        if (!mixed) fail($sformatf("switch finished on ch%0d while %s", c, why));
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (in_ready[c] !== 1'b0) fail($sformatf("ch%0d_in_ready high while %s", c, why));
    end
    for (int k = 0; k < 6; k++) begin
      if (vd_valid[k] !== 1'b0) fail($sformatf("vd%0d_valid high while %s", k, why));
    end
  endtask

  // RESET CHECKS
  task automatic reset_checks();
    if (powerup || !in_reset || $realtime <= reset_time) return;
    for (int c = 0; c < 4; c++) begin
      if (in_ready[c] !== 1'b0) fail($sformatf("ch%0d_in_ready not low in reset", c));
      if (err[c] !== 1'b0) fail($sformatf("ch%0d_err not low in reset", c));
    end
    for (int k = 0; k < 6; k++) begin
      if (vd_valid[k] !== 1'b0) fail($sformatf("vd%0d_valid not low in reset", k));
    end
    if (sys_clk_req !== 1'b0) fail("sys_clk_req not low in reset");
    if (nbr_clk_sel !== 1'b0) fail("nbr_clk_sel not low in reset");
  endtask

  // In capture the reset synchronizers are bypassed, so the block leaves reset
  // at the release and every in_ready rises at the first scan_clk edge.
  task automatic release_check();
    if (!capture || in_reset || release_edges < 0) return;
    release_edges++;
    if (release_edges < 2) return;
    for (int c = 0; c < 4; c++) begin
      if (in_ready[c] !== 1'b1) fail($sformatf("ch%0d_in_ready not high after the first scan_clk edge after reset", c));
    end
    release_edges = -1;
  endtask

  // Outside capture the smp_clk domains leave reset two smp_clk edges after the release, core_clk starts
  // after them and each core_clk domain leaves reset two core_clk edges later, so every in_ready is still
  // low up to the fourth smp_clk edge after the release.
  task automatic settle_check();
    if (capture || in_reset || settle_edges < 0) return;
    settle_edges++;
    for (int c = 0; c < 4; c++) begin
      if (in_ready[c] !== 1'b0) begin
        fail($sformatf("ch%0d_in_ready high at smp_clk edge %0d after the release of reset", c, settle_edges));
      end
    end
    if (settle_edges >= 4) settle_edges = -1;
  endtask

  // NEIGHBOUR CLOCK SOURCE
  // A neighbour follows nbr_clk_sel a few of its own cycles later and reports
  // the new source ack_delay cycles after it runs from it. A reset leaves it on
  // its source with its acknowledge, and for a while after the reset it hears
  // every change of nbr_clk_sel lag ns late.
  always @(nbr_clk_sel) begin
    for (int n = 0; n < 2; n++) begin
      if (lagging[n]) note_select(n);
    end
  end

  task automatic note_select(int n);
    logic last;
    last = unheard_count[n] > 0 ? unheard_value[n][unheard_count[n] - 1] : heard[n];
    if (nbr_clk_sel !== 1'b0 && nbr_clk_sel !== 1'b1) return;
    if (nbr_clk_sel === last) return;
    if (unheard_count[n] == UNHEARD_MAX) begin
      fail($sformatf("nbr_clk_sel changed %0d times within the %s's lag", UNHEARD_MAX, neighbour_name(n)));
      return;
    end
    unheard_time[n][unheard_count[n]] = $realtime;
    unheard_value[n][unheard_count[n]] = nbr_clk_sel;
    unheard_count[n]++;
  endtask

  function automatic logic heard_select(int n);
    if (!lagging[n]) return nbr_clk_sel;
    while (unheard_count[n] > 0 && $realtime >= unheard_time[n][0] + lag[n]) begin
      heard[n] = unheard_value[n][0];
      for (int i = 1; i < unheard_count[n]; i++) begin
        unheard_time[n][i - 1] = unheard_time[n][i];
        unheard_value[n][i - 1] = unheard_value[n][i];
      end
      unheard_count[n]--;
    end
    if (unheard_count[n] == 0 && $realtime >= lag_end[n]) lagging[n] = 1'b0;
    return heard[n];
  endfunction

  task automatic neighbour_step(int n);
    logic select;
    select = heard_select(n);
    if (select !== nb_sel[n]) begin
      nb_wait[n]++;
      if (nb_wait[n] >= NEIGHBOUR_SWITCH_CYCLES) begin
        nb_sel[n] = select;
        nb_wait[n] = 0;
        nb_ack_count[n] = 0;
      end
    end else begin
      nb_wait[n] = 0;
      if (next_ack[n] != nb_sel[n]) begin
        nb_ack_count[n]++;
        if (nb_ack_count[n] >= ack_delay[n]) next_ack[n] = nb_sel[n];
      end
    end
  endtask

  // EQUALIZER SIDE
  task automatic eq_edge();
    if (!started || powerup || $realtime == nb_time[0]) return;
    nb_time[0] = $realtime;
    eq_cycle++;
    for (int c = 0; c < 4; c++) channel_edge(c);
    switch_progress();
    neighbour_step(0);
    pend[0] = 1'b1;
    pend_time[0] = $realtime;
    pend_gen[0] = reset_gen;
  endtask

  task automatic channel_edge(int c);
    logic ready;
    ready = in_ready[c];
    if (in_reset) begin
      next_valid[c] = 1'b1;
      next_word[c] = reset_beat();
      return;
    end
    if (ready !== 1'b0 && ready !== 1'b1) fail($sformatf("ch%0d_in_ready unknown", c));
    if (barrier_low[c] != 0) begin
      if (ready) fail($sformatf("ch%0d_in_ready high at the edge after %s (beat %0d)", c,
                                barrier_low[c] == 1 ? "a packet's last byte" : "a swap", accepted[c]));
      barrier_low[c] = 0;
    end
    if (nostall_on[c] && nostall_armed[c] && offer[c] && !ready) begin
      fail($sformatf("ch%0d_in_ready stall inside a symbol after %0d carriers", c, accepted[c]));
    end
    if (window_on[c] && !window_late[c] && eq_cycle - window_start[c] > window_limit[c]) begin
      fail($sformatf("ch%0d took only %0d beats of its window within its bound of %0d cycles", c,
                     accepted[c] - window_first[c], window_limit[c]));
      window_late[c] = 1'b1;
    end
    if (offer[c] && ready) begin
      accept(c, beats[pos[c]]);
      offer[c] = 1'b0;
      gap_done[c] = 1'b0;
      pos[c]++;
    end
    check_err(c);
    advance(c);
    next_valid[c] = offer[c];
    next_word[c] = offer[c] ? beats[pos[c]] : junk_word();
  endtask

  task automatic accept(int c, logic [43:0] word);
    accepted[c]++;
    accept_time[c] = $realtime;
    last_progress = $realtime;
    if (word[38]) barrier_low[c] = 1;
    if (word[39]) begin
      barrier_low[c] = 2;
      swaps_accepted++;
    end
    if (word[37]) begin
      discard_seen[c] = 1'b1;
      discard_cycle[c] = eq_cycle;
    end
    if (word[36]) begin
      switch_wait[c] = 1'b1;
      sw_active = 1'b1;
      sw_measuring = 1'b1;
      sw_target = int'(word[20]);
      sw_channel = c;
      sw_time = $realtime;
      sw_count++;
    end
    if (nostall_on[c]) nostall_armed[c] = 1'b1;
    if (measure_on[c]) begin
      if (!measure_started[c]) measure_first[c] = eq_cycle;
      measure_started[c] = 1'b1;
      measure_last[c] = eq_cycle;
    end
  endtask

  task automatic check_err(int c);
    if (err[c] !== 1'b0 && err[c] !== 1'b1) fail($sformatf("ch%0d_err unknown", c));
    if (err[c] && !discard_seen[c]) fail($sformatf("ch%0d_err set with no carrier discarded", c));
    if (err_seen[c] && !err[c]) fail($sformatf("ch%0d_err fell before reset", c));
    if (err[c]) err_seen[c] = 1'b1;
  endtask

  task automatic advance(int c);
    logic [43:0] word;
    int op;
    for (int steps = 0; steps < 64; steps++) begin
      if (offer[c] || done[c]) return;
      if (idle_left[c] > 0) begin
        idle_left[c]--;
        if (idle_left[c] > 0) return;
      end
      word = beats[pos[c]];
      op = int'(word[43:40]);
      case (op)
        OP_BEAT: begin
          if (word[3:0] != 0 && !gap_done[c]) begin
            gap_done[c] = 1'b1;
            idle_left[c] = int'(word[3:0]);
            return;
          end
          offer[c] = 1'b1;
          return;
        end
        OP_SYNC: begin
          parked[c] = int'(word[15:0]);
          if (released < parked[c]) return;
          pos[c]++;
        end
        OP_DRAIN: begin
          if (!drained(c, word[7:0])) return;
          if (eq_cycle - discard_cycle[c] < ERR_LATENCY) return;
          if (err[c] != discard_seen[c]) fail($sformatf("ch%0d_err is %0d at a drain point, expected %0d",
                                                        c, err[c], discard_seen[c]));
          for (int l = 0; l < 3; l++) begin
            ptr[3 * c + l]++;
            skip(3 * c + l);
          end
          idle_left[c] = int'(word[39:16]) + 1;
          pos[c]++;
        end
        OP_NOSTALL: begin
          nostall_on[c] = word[0];
          nostall_armed[c] = 1'b0;
          pos[c]++;
        end
        OP_MEASURE: begin
          if (word[0]) begin
            measure_on[c] = 1'b1;
            measure_started[c] = 1'b0;
          end else begin
            measure_on[c] = 1'b0;
            if (measure_started[c]) symbol_cycles[c] = measure_last[c] - measure_first[c] + 1;
          end
          pos[c]++;
        end
        OP_EPOCH: return;
        OP_IDLE: begin
          idle_left[c] = int'(word[31:0]) + 1;
          pos[c]++;
        end
        OP_END: begin
          done[c] = 1'b1;
          return;
        end
        OP_JUMP: pos[c] = int'(word[31:0]);

        // The window's beats must all be taken within word[39:8] cycles of
        // the edge that opens it.
        OP_WINDOW: begin
          if (word[0]) begin
            window_on[c] = 1'b1;
            window_late[c] = 1'b0;
            window_start[c] = eq_cycle;
            window_limit[c] = longint'(word[39:8]);
            window_first[c] = accepted[c];
          end else if (window_on[c]) begin
            window_on[c] = 1'b0;
            $display("ch%0d: window of %0d beats in %0d cycles, bound %0d", c, accepted[c] - window_first[c],
                     eq_cycle - window_start[c], window_limit[c]);
          end
          pos[c]++;
        end
        default: fail($sformatf("unknown op %0d in channel %0d", op, c));
      endcase
    end
  endtask

  function automatic bit drained(int c, logic [7:0] mark);
    for (int l = 0; l < 3; l++) begin
      logic [11:0] word;
      word = pairs[ptr[3 * c + l]];
      if (!(word[11] && word[10:8] == 3'(W_MARK)) || owed_count[3 * c + l] != 0) return 1'b0;
      if (word[7:0] != mark) fail($sformatf("stream %0d at mark %0d, drain expects %0d", 3 * c + l, word[7:0], mark));
    end
    return 1'b1;
  endfunction

  // STREAMS
  // Moves past routes and pairs of a drained stream, and stops at a pair
  // that a decoder must take, or at a mark, epoch or end word.
  task automatic skip(int s);
    logic [11:0] word;
    forever begin
      word = pairs[ptr[s]];
      if (!word[11]) begin
        if (cur_dec[s] != 7) return;
        ptr[s]++;
      end else if (word[10:8] == 3'(W_ROUTE)) begin
        cur_dec[s] = int'(word[2:0]);
        ptr[s]++;
      end else begin
        return;
      end
    end
  endtask

  function automatic string stream_position(int s);
    logic [11:0] word;
    word = pairs[ptr[s]];
    if (!word[11]) return "a pair";
    case (int'(word[10:8]))
      W_MARK: return "a drain point";
      W_EPOCH: return "the end of the epoch";
      default: return "the end";
    endcase
  endfunction

  // ROUTE CHANGES
  // A pair on a decoder that is not yet the stream's route may lead it over its next changes of route. Each
  // change may leave at most TRAIL_MAX pairs of the old route untaken, which are then owed on their decoder.
  // The walk is checked first and made only if it holds.
  function automatic bit route_reaches(int s, int k);
    int at;
    int decoder;
    int count;
    int trail;
    logic [11:0] word;
    at = ptr[s];
    decoder = cur_dec[s];
    count = owed_count[s];
    while (decoder != k) begin
      trail = 0;
      while (!pairs[at][11]) begin
        trail++;
        at++;
      end
      if (trail > TRAIL_MAX || pairs[at][10:8] != 3'(W_ROUTE)) return 1'b0;
      count += trail;

      // route words and drained pairs, as skip passes them
      forever begin
        word = pairs[at];
        if (word[11] && word[10:8] == 3'(W_ROUTE)) decoder = int'(word[2:0]);
        else if (word[11] || decoder != 7) break;
        at++;
      end
      if (pairs[at][11]) return 1'b0;
    end
    return count <= OWED_MAX;
  endfunction

  task automatic follow_route(int s, int k);
    while (cur_dec[s] != k) begin
      while (!pairs[ptr[s]][11]) begin
        owed_word[s][owed_count[s]] = pairs[ptr[s]];
        owed_decoder[s][owed_count[s]] = cur_dec[s];
        owed_index[s][owed_count[s]] = received[s] + owed_count[s];
        owed_count[s]++;
        ptr[s]++;
      end
      skip(s);
    end
  endtask

  function automatic int owed_slot(int s, int k);
    for (int i = 0; i < owed_count[s]; i++) begin
      if (owed_decoder[s][i] == k) return i;
    end
    return -1;
  endfunction

  function automatic string misroute(int s, int k, longint index);
    int at;
    int trail;
    at = ptr[s];
    trail = 0;
    while (!pairs[at][11]) begin
      trail++;
      at++;
    end
    if (trail <= OWED_MAX && pairs[at][10:8] == 3'(W_ROUTE) && int'(pairs[at][2:0]) == k) begin
      return $sformatf("pair %0d of stream %0d on vd%0d, its next route, while decoder %0d still owes %0d pairs (at most %0d may trail)",
                       index + trail, s, k, cur_dec[s], trail, TRAIL_MAX);
    end
    return $sformatf("pair %0d of stream %0d on vd%0d, expected on decoder %0d", index, s, k, cur_dec[s]);
  endfunction

  // Each decoder takes a stream's pairs in order: first those it still owes, then those of the current route.
  task automatic receive(int k, logic [14:0] bundle);
    int s;
    int slot;
    longint index;
    logic [11:0] word;
    s = int'(bundle[14:11]);
    if (s > 11) begin
      fail($sformatf("vd%0d_stream %0d out of range", k, s));
      return;
    end
    slot = owed_slot(s, k);
    if (slot >= 0) begin
      word = owed_word[s][slot];
      index = owed_index[s][slot];
      for (int i = slot + 1; i < owed_count[s]; i++) begin
        owed_word[s][i - 1] = owed_word[s][i];
        owed_decoder[s][i - 1] = owed_decoder[s][i];
        owed_index[s][i - 1] = owed_index[s][i];
      end
      owed_count[s]--;
    end else begin
      skip(s);
      if (cur_dec[s] != k && route_reaches(s, k)) follow_route(s, k);
      word = pairs[ptr[s]];
      index = received[s] + owed_count[s];
      if (word[11]) fail($sformatf("extra pair %03h on vd%0d for stream %0d, which is at %s after %0d pairs",
                                   bundle[10:0], k, s, stream_position(s), received[s]));
      if (cur_dec[s] != k) fail(misroute(s, k, index));
      ptr[s]++;
    end
    if (bundle[10:0] != word[10:0]) begin
      fail($sformatf("pair %0d of stream %0d on vd%0d: got sof %0d erase %b data %02h, expected sof %0d erase %b data %02h",
                     index, s, k, bundle[10], bundle[9:8], bundle[7:0], word[10], word[9:8], word[7:0]));
    end
    received[s]++;
    port_pairs[k]++;
    last_progress = $realtime;
    if (s == hold_stream) begin
      hold_count--;
      if (hold_count <= 0) begin
        smp_run = 1'b0;
        hold_stream = -1;
      end
    end
    skip(s);
    if (rate_on[s]) begin
      rate_started[s] = 1'b1;
      rate_pairs[s]++;
      if (pairs[ptr[s]][11]) begin
        rate_on[s] = 1'b0;
        $display("stream %0d: %0d pairs at full rate in %0d cycles", s, rate_pairs[s], rate_cycles[s] + 1);
      end
    end
  endtask

  // DECODER SIDE
  task automatic vd_edge();
    logic [14:0] bundle [6];
    if (!started || powerup || $realtime == nb_time[1]) return;
    nb_time[1] = $realtime;
    vd_cycle++;
    for (int k = 0; k < 6; k++) bundle[k] = {vd_stream[k], vd_sof[k], vd_erase[k], vd_data[k]};
    if (!in_reset) begin
      rate_checks(bundle);
      for (int k = 0; k < 6; k++) port_edge(k, bundle[k]);
      judge_takes(bundle);
    end
    for (int k = 0; k < 6; k++) begin
      case (ready_mode)
        READY_RANDOM: next_ready[k] = ($urandom % 256) < ready_prob;
        READY_HOLD: next_ready[k] = !ready_mask[k];
        READY_RANDOM_SOME: next_ready[k] = ready_mask[k] ? (($urandom % 256) < ready_prob) : 1'b1;
        default: next_ready[k] = 1'b1;
      endcase
    end
    neighbour_step(1);
    pend[1] = 1'b1;
    pend_time[1] = $realtime;
    pend_gen[1] = reset_gen;
  endtask

  task automatic port_edge(int k, logic [14:0] bundle);
    logic valid;
    logic ready;
    valid = vd_valid[k];
    ready = vd_ready[k];
    if (valid !== 1'b0 && valid !== 1'b1) fail($sformatf("vd%0d_valid unknown", k));
    if (held[k]) begin
      if (valid) begin
        if (bundle != held_bundle[k]) fail($sformatf("vd%0d changed its pair before it was taken", k));
      end else if (sw_active) begin
        withdrawn[k] = 1'b1;
        withdrawn_bundle[k] = held_bundle[k];
        withdrawals++;
      end else begin
        fail($sformatf("vd%0d_valid fell before its pair was taken", k));
      end
    end
    if (valid && withdrawn[k]) begin
      if (bundle != withdrawn_bundle[k]) fail($sformatf("vd%0d did not offer its withdrawn pair again first", k));
      withdrawn[k] = 1'b0;
    end
    taken[k] = valid && ready;
    held[k] = valid && !ready;
    held_bundle[k] = bundle;
  endtask

  // The pairs taken at one edge are judged in stream order, whatever their ports: first each pair that its
  // port owes or that is due on its stream's route, again while that moves a stream on, then the others.
  task automatic judge_takes(logic [14:0] bundle [6]);
    bit waiting [6];
    bit moved;
    for (int k = 0; k < 6; k++) waiting[k] = taken[k];
    do begin
      moved = 1'b0;
      for (int k = 0; k < 6; k++) begin
        int s;
        if (!waiting[k]) continue;
        s = int'(bundle[k][14:11]);
        if (s <= 11) begin
          skip(s);
          if (owed_slot(s, k) < 0 && cur_dec[s] != k) continue;
        end
        receive(k, bundle[k]);
        waiting[k] = 1'b0;
        moved = 1'b1;
      end
    end while (moved);
    for (int k = 0; k < 6; k++) begin
      if (waiting[k]) receive(k, bundle[k]);
    end
  endtask

  // A stream with complete pairs, its decoder ready and not shared, must
  // leave at one pair per cycle from its first pair on.
  task automatic rate_checks(logic [14:0] bundle [6]);
    for (int s = 0; s < 12; s++) begin
      int k;
      if (!rate_on[s] || !rate_started[s]) continue;
      k = rate_port[s];
      if (!vd_ready[k]) continue;
      rate_cycles[s]++;
      if (vd_valid[k] && int'(bundle[k][14:11]) == s) continue;
      fail($sformatf("stream %0d left a cycle empty on vd%0d after %0d pairs at full rate", s, k, rate_pairs[s]));
    end
  endtask

  function automatic string stall_summary();
    string text;
    text = "";
    for (int c = 0; c < 4; c++) begin
      if (offer[c] && !in_ready[c]) begin
        text = {text, $sformatf(" ch%0d_in_ready low at beat %0d since %0.1f ns", c, accepted[c] + 1, accept_time[c])};
      end
    end
    for (int s = 0; s < 12; s++) begin
      for (int i = 0; i < owed_count[s]; i++) begin
        text = {text, $sformatf(" stream %0d waits for pair %0d on vd%0d", s, owed_index[s][i], owed_decoder[s][i])};
      end
      if (!pairs[ptr[s]][11]) begin
        text = {text, $sformatf(" stream %0d waits for pair %0d on vd%0d", s, received[s] + owed_count[s], cur_dec[s])};
      end
    end
    return text;
  endfunction

  // CLOCK SWITCH CHECKS
  task automatic switch_progress();
    if (!sw_active && !sw_measuring) return;
    if (nbr_clk_sel !== 1'(sw_target) || nbr_clk_ack != {2{1'(sw_target)}}) return;
    if (nb_sel[0] != 1'(sw_target) || nb_sel[1] != 1'(sw_target) || sys_clk_req !== 1'(sw_target)) return;
    if (last_req != 1'(sw_target) || last_sel != 1'(sw_target)) return;
    sw_active = 1'b0;
    if (!sw_measuring || !in_ready[sw_channel]) return;
    sw_measuring = 1'b0;
    sw_length[sw_target] = $realtime - sw_time;
  endtask

  task automatic smp_checks();
    if (!started || powerup) return;
    if (!in_reset) begin
      if (sys_clk_req !== 1'b0 && sys_clk_req !== 1'b1) fail("sys_clk_req unknown");
      if (nbr_clk_sel !== 1'b0 && nbr_clk_sel !== 1'b1) fail("nbr_clk_sel unknown");
      // After a reset that found a neighbour on sys_clk, sys_clk_req may move while the neighbours return.
      if (sys_clk_req && !last_req && !(sw_active && sw_target == 1) && !returning) begin
        fail("sys_clk_req rose outside a switch to full-seg");
      end
      if (!sys_clk_req && last_req && !(sw_active && sw_target == 0) && !returning) begin
        fail("sys_clk_req fell outside a switch to partial reception");
      end
      if (returning && !sys_clk_req && nbr_clk_ack == 2'b00 && !nb_sel[0] && !nb_sel[1]) returning = 1'b0;
      if (nbr_clk_sel != last_sel && !(sw_active && sw_target == int'(nbr_clk_sel))) fail("nbr_clk_sel moved outside a switch");
      if (nbr_clk_sel && !last_sel && sys_edges_requested < STUCK_SYS_EDGES) begin
        fail($sformatf("nbr_clk_sel rose after only %0d sys_clk edges with sys_clk_req high", sys_edges_requested));
      end
      // A reset drops sys_clk_req at once, and the oscillator rule keeps sys_clk for a neighbour that returns.
      if (!sys_clk_req && !returning && (nbr_clk_sel || nb_sel[0] || nb_sel[1] || nbr_clk_ack != 2'b00)) begin
        fail($sformatf("sys_clk_req low while sys_clk is in use (nbr_clk_sel %0d, nbr_clk_ack %b)", nbr_clk_sel,
                       nbr_clk_ack));
      end
      last_sel = nbr_clk_sel;
      last_req = sys_clk_req;
      if ($realtime - last_progress > STALL_LIMIT) begin
        fail({"no transfer for 200 us;", stall_summary()});
        last_progress = $realtime;
      end
    end
    // The chip keeps sys_clk running while it is requested or a neighbour acknowledges it.
    if (sys_mode == SYSCLK_FOLLOW) begin
      if (sys_clk_req !== 1'b1 && nbr_clk_ack == 2'b00) begin
        follow_count = (sys_run ? follow_count + 1 : 0);
        if (sys_run && follow_count >= 4) begin
          sys_run = 1'b0;
          sys_hold = follow_level;
          follow_level = ~follow_level;
          follow_count = 0;
        end
      end else if (!sys_run) begin
        follow_count++;
        if (follow_count >= 8) begin
          sys_run = 1'b1;
          follow_count = 0;
        end
      end else begin
        follow_count = 0;
      end
    end
  endtask

  // RESET
  task automatic enter_reset();
    resets++;
    if (sw_active) resets_in_switch++;

    // Each neighbour stays on its source and drops a move that it has not made yet. It reports its source at
    // once, because an acknowledge that lags its source through the reset would look settled to the block.
    returning = nbr_clk_ack != 2'b00 || nb_sel[0] || nb_sel[1];
    for (int n = 0; n < 2; n++) begin
      nb_wait[n] = 0;
      nb_ack_count[n] = 0;
      next_ack[n] = nb_sel[n];
      nbr_clk_ack[n] = nb_sel[n];
      pend[n] = 1'b0;
      lagging[n] = 1'b1;
      lag[n] = LAG_MIN + real'(unsigned'($random(lag_seed)) % (LAG_SPAN_NS + 1));
      lag_end[n] = $realtime + lag[n];
      heard[n] = nb_sel[n];
      unheard_count[n] = 0;
      if (nb_sel[n]) begin
        unheard_time[n][0] = $realtime;
        unheard_value[n][0] = 1'b0;
        unheard_count[n] = 1;
      end
    end
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_time = $realtime;
    reset_gen++;
    sw_active = 1'b0;
    sw_measuring = 1'b0;
    sw_count = 0;
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = 1'b1;
      next_word[c] = reset_beat();
      next_valid[c] = 1'b1;
    end
    apply_channels();
    for (int k = 0; k < 6; k++) begin
      vd_ready[k] = 1'b1;
      next_ready[k] = 1'b1;
      held[k] = 1'b0;
      withdrawn[k] = 1'b0;
      rate_on[k] = 1'b0;
      rate_on[k + 6] = 1'b0;
    end
  endtask

  // Every stream must be at the end of its epoch unless the reset is allowed to lose pairs.
  task automatic leave_reset(bit lossy);
    for (int s = 0; s < 12; s++) begin
      logic [11:0] word;
      skip(s);
      word = pairs[ptr[s]];
      if (!lossy && !(word[11] && word[10:8] == 3'(W_EPOCH))) begin
        fail($sformatf("stream %0d at %s after %0d pairs when reset came", s, stream_position(s), received[s]));
      end
      if (!lossy && owed_count[s] != 0) begin
        fail($sformatf("stream %0d still owed pair %0d on vd%0d when reset came", s, owed_index[s][0], owed_decoder[s][0]));
      end
      owed_count[s] = 0;
      while (!(pairs[ptr[s]][11] && pairs[ptr[s]][10:8] == 3'(W_EPOCH))) begin
        if (pairs[ptr[s]][11] && pairs[ptr[s]][10:8] == 3'(W_END)) fail("stream ran out of epochs");
        ptr[s]++;
      end
      if (pairs[ptr[s]][7:0] != 8'(epoch + 1)) fail($sformatf("stream %0d epoch marker out of step", s));
      ptr[s]++;
      cur_dec[s] = default_decoder(s);
      skip(s);
    end
    for (int c = 0; c < 4; c++) begin
      while (int'(beats[pos[c]][43:40]) != OP_EPOCH) begin
        if (int'(beats[pos[c]][43:40]) == OP_JUMP) pos[c] = int'(beats[pos[c]][31:0]);
        else pos[c]++;
      end
      if (beats[pos[c]][7:0] != 8'(epoch + 1)) fail($sformatf("ch%0d epoch op out of step", c));
      pos[c]++;
      offer[c] = 1'b0;
      gap_done[c] = 1'b0;
      idle_left[c] = 0;
      done[c] = 1'b0;
      parked[c] = 0;
      barrier_low[c] = 0;
      switch_wait[c] = 1'b0;
      window_on[c] = 1'b0;
      nostall_on[c] = 1'b0;
      measure_on[c] = 1'b0;
      discard_seen[c] = 1'b0;
      discard_cycle[c] = -ERR_LATENCY;
      err_seen[c] = 1'b0;
    end
    epoch++;
    last_sel = 1'b0;
    last_req = 1'b0;
    reset_gen++;
    rst_n = 1'b1;
    in_reset = 1'b0;
    powerup = 1'b0;
    release_edges = 0;
    settle_edges = 0;
    last_progress = $realtime;

    // The first beat is offered from the first cycle after reset.
    for (int c = 0; c < 4; c++) begin
      advance(c);
      next_valid[c] = offer[c];
      next_word[c] = offer[c] ? beats[pos[c]] : junk_word();
    end
    apply_channels();
  endtask

  function automatic int default_decoder(int s);
    case (s)
      0, 3: return 4;
      6, 9: return 5;
      1, 4, 7, 10: return s / 3;
      default: return 7;
    endcase
  endfunction

  // The reset acts at once, so the ports are judged before any clock edge.
  task automatic do_reset(realtime length, bit lossy);
    enter_reset();
    #(DRIVE_DELAY + 0.1);
    reset_checks();
    #(length - DRIVE_DELAY - 0.1);
    leave_reset(lossy);
  endtask

  // CONTROL
  task automatic wait_mode(int mode);
    realtime limit;
    limit = $realtime + 200000.0;
    forever begin
      @(posedge tb_smp);
      if (nbr_clk_sel === 1'(mode) && nbr_clk_ack == {2{1'(mode)}} && nb_sel[0] == 1'(mode)
          && nb_sel[1] == 1'(mode) && sys_clk_req === 1'(mode) && in_ready[0] && in_ready[1]
          && in_ready[2] && in_ready[3]) begin
        return;
      end
      if ($realtime > limit) fail($sformatf("the block did not reach mode %0d", mode));
    end
  endtask

  // The quiesce of step 1 takes a few cycles, so the check starts 2 us after the packet.
  task automatic check_stuck(realtime length);
    realtime stop;
    #2000.0;
    stop = $realtime + length;
    while ($realtime < stop) begin
      @(posedge tb_smp);
      for (int c = 0; c < 4; c++) begin
        if (in_ready[c] !== 1'b0) fail($sformatf("ch%0d_in_ready high while the switch waits for sys_clk", c));
      end
      for (int k = 0; k < 6; k++) begin
        if (vd_valid[k] !== 1'b0) fail($sformatf("vd%0d_valid high while the switch waits for sys_clk", k));
      end
      if (nbr_clk_sel !== 1'b0) fail("nbr_clk_sel moved to sys_clk that never ran");
      if (sys_clk_req !== 1'b1) fail("sys_clk_req not high while the switch waits for sys_clk");
    end
    last_progress = $realtime;
  endtask

  task automatic finish_case();
    realtime stop;
    forever begin
      bit all_done;
      all_done = 1'b1;
      for (int c = 0; c < 4; c++) all_done &= done[c];
      for (int s = 0; s < 12; s++) begin
        skip(s);
        all_done &= pairs[ptr[s]][11] && pairs[ptr[s]][10:8] == 3'(W_END) && owed_count[s] == 0;
      end
      if (all_done) break;
      @(posedge tb_smp);
    end
    stop = $realtime + QUIET_TIME;
    while ($realtime < stop) @(posedge tb_smp);
    for (int c = 0; c < 4; c++) begin
      if (err[c] != discard_seen[c]) fail($sformatf("ch%0d_err is %0d at the end, expected %0d", c, err[c], discard_seen[c]));
    end
    for (int k = 0; k < 6; k++) begin
      if (withdrawn[k]) fail($sformatf("vd%0d never offered its withdrawn pair again", k));
    end
    for (int s = 0; s < 12; s++) $display("stream %0d: %0d pairs", s, received[s]);
    for (int k = 0; k < 6; k++) $display("vd%0d: %0d pairs", k, port_pairs[k]);
    for (int c = 0; c < 4; c++) $display("ch%0d: %0d beats accepted", c, accepted[c]);
    $display("withdrawn pairs %0d, switch lengths %0.1f ns to partial, %0.1f ns to full",
             withdrawals, sw_length[0], sw_length[1]);
    $display("%0d resets after power-up, %0d of them during a clock switch", resets, resets_in_switch);
    if (symbol_cycles[0] + symbol_cycles[1] + symbol_cycles[2] + symbol_cycles[3] > 0) begin
      longint slowest;
      slowest = 0;
      for (int c = 0; c < 4; c++) begin
        $display("ch%0d: middle symbol entered in %0d cycles", c, symbol_cycles[c]);
        if (symbol_cycles[c] > slowest) slowest = symbol_cycles[c];
      end
      $display("FIGURE symbol_cycles %0d", slowest);
    end
    if (failures > 0) begin
      $display("%0d failures", failures);
      failed = 1'b1;
      $finish;
      return;
    end
    failed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_control();
    int at;
    logic [43:0] word;
    at = control_start;
    forever begin
      word = beats[at];
      at++;
      case (int'(word[43:40]))
        C_SYNC_WAIT: begin
          forever begin
            bit all;
            all = 1'b1;
            for (int c = 0; c < 4; c++) all &= (parked[c] == int'(word[15:0]));
            if (all) break;
            @(posedge tb_smp);
          end
        end
        C_RELEASE: released = int'(word[15:0]);
        C_WAIT_PS: begin
          #(real'(word[39:0]) / 1000.0);
          last_progress = $realtime;
        end
        C_RESET: do_reset(real'(word[31:0]) / 1000.0, word[39]);
        C_SYSCLK: begin
          sys_mode = int'(word[1:0]);
          case (sys_mode)
            SYSCLK_STOP_LOW: begin
              sys_run = 1'b0;
              sys_hold = 1'b0;
            end
            SYSCLK_STOP_HIGH: begin
              sys_run = 1'b0;
              sys_hold = 1'b1;
            end
            default: sys_run = 1'b1;
          endcase
        end
        C_ACKDELAY: begin
          for (int n = 0; n < 2; n++) if (word[16 + n]) ack_delay[n] = int'(word[15:0]);
        end
        C_READY: begin
          ready_mode = int'(word[1:0]);
          ready_prob = int'(word[15:8]);
          ready_mask = word[21:16];
        end
        C_CHECK_STUCK: check_stuck(real'(word[31:0]) / 1000.0);
        C_WAIT_MODE: wait_mode(int'(word[0]));
        C_RESET_SWEEP: begin
          int count;
          int direction;
          realtime offset;
          count = int'(word[31:20]);
          direction = int'(word[16]);
          while (sw_count < count) @(posedge tb_smp or posedge tb_sys);
          if (word[15:0] != 0) begin
            if (sw_length[direction] == 0.0) fail("no switch measured before the reset sweep");
            offset = sw_length[direction] * real'(word[15:0]) / 65536.0;
            if (sw_time + offset > $realtime) #(sw_time + offset - $realtime);
          end
        end
        C_RATE: begin
          int s;
          s = int'(word[3:0]);
          rate_on[s] = 1'b1;
          rate_started[s] = 1'b0;
          rate_port[s] = int'(word[6:4]);
          rate_pairs[s] = 0;
          rate_cycles[s] = 0;
        end
        C_CLOCK: begin
          if (word[16]) begin
            smp_run = 1'b1;
          end else begin
            hold_count = int'(word[15:8]);
            hold_stream = int'(word[3:0]);
            wait (!smp_run);
            @(negedge tb_smp);
            #(DRIVE_DELAY + 0.5);
          end
          last_progress = $realtime;
        end
        C_CAPTURE: ;
        // Bit 16 counts the edges from the next swapping sof beat taken instead of from a switch.
        C_HOLD_SWITCH: begin
          if (word[16]) begin
            int target;
            target = swaps_accepted + 1;
            while (swaps_accepted < target) @(posedge tb_smp);
          end else begin
            while (!sw_active) @(posedge tb_smp);
          end
          repeat (int'(word[15:0])) @(posedge tb_smp);
          smp_run = 1'b0;
          @(negedge tb_smp);
          #(DRIVE_DELAY + 0.5);
          last_progress = $realtime;
        end
        C_END: begin
          finish_case();
          return;
        end
        default: fail($sformatf("unknown control op %0d", word[43:40]));
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    #0.5;
    wait (started);
    #(watchdog_ns);
    fail("watchdog");
  end

  task automatic clear_state();
    failed = 1'b0;
    failures = 0;
    started = 1'b0;
    powerup = 1'b1;
    in_reset = 1'b0;
    reset_time = 0.0;
    reset_gen = 0;
    epoch = -1;
    last_progress = 0.0;
    smp_run = 1'b1;
    release_edges = -1;
    settle_edges = -1;
    hold_stream = -1;
    hold_count = 0;
    sys_edges_requested = 0;
    follow_count = 0;
    follow_level = 1'b0;
    sys_mode = SYSCLK_RUN;
    eq_cycle = 0;
    vd_cycle = 0;
    released = 0;
    ready_mode = READY_ALL;
    ready_prob = 0;
    ready_mask = '0;
    withdrawals = 0;
    swaps_accepted = 0;
    resets = 0;
    resets_in_switch = 0;
    sw_active = 1'b0;
    sw_measuring = 1'b0;
    sw_target = 0;
    sw_channel = 0;
    sw_time = 0.0;
    sw_count = 0;
    sw_length[0] = 0.0;
    sw_length[1] = 0.0;
    last_sel = 1'b0;
    last_req = 1'b0;
    for (int n = 0; n < 2; n++) begin
      nb_sel[n] = 1'b0;
      nb_wait[n] = 0;
      nb_ack_count[n] = 0;
      ack_delay[n] = 3;
      next_ack[n] = 1'b0;
      pend[n] = 1'b0;
      pend_time[n] = 0.0;
      pend_gen[n] = 0;
      nb_time[n] = -1.0;
      lagging[n] = 1'b0;
      lag[n] = 0.0;
      lag_end[n] = 0.0;
      heard[n] = 1'b0;
      unheard_count[n] = 0;
    end
    returning = 1'b0;
    for (int c = 0; c < 4; c++) begin
      pos[c] = 0;
      offer[c] = 1'b0;
      gap_done[c] = 1'b0;
      idle_left[c] = 0;
      done[c] = 1'b0;
      parked[c] = 0;
      next_valid[c] = 1'b0;
      next_word[c] = '0;
      barrier_low[c] = 0;
      switch_wait[c] = 1'b0;
      window_on[c] = 1'b0;
      window_start[c] = 0;
      window_limit[c] = 0;
      window_first[c] = 0;
      window_late[c] = 1'b0;
      nostall_on[c] = 1'b0;
      nostall_armed[c] = 1'b0;
      measure_on[c] = 1'b0;
      measure_started[c] = 1'b0;
      measure_first[c] = 0;
      measure_last[c] = 0;
      symbol_cycles[c] = 0;
      discard_seen[c] = 1'b0;
      discard_cycle[c] = 0;
      err_seen[c] = 1'b0;
      accepted[c] = 0;
      accept_time[c] = 0.0;
    end
    for (int s = 0; s < 12; s++) begin
      ptr[s] = 0;
      cur_dec[s] = default_decoder(s);
      received[s] = 0;
      owed_count[s] = 0;
      rate_on[s] = 1'b0;
      rate_started[s] = 1'b0;
      rate_port[s] = 0;
      rate_pairs[s] = 0;
      rate_cycles[s] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      next_ready[k] = 1'b1;
      taken[k] = 1'b0;
      held[k] = 1'b0;
      held_bundle[k] = '0;
      withdrawn[k] = 1'b0;
      withdrawn_bundle[k] = '0;
      port_pairs[k] = 0;
    end
  endtask

  // MAIN
  initial begin
    string beat_file;
    string pair_file;
    clear_state();
    rst_n = 1'b1;
    test_mode = 1'b0;
    nbr_clk_ack = 2'b00;
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = 1'b0;
      next_valid[c] = 1'b0;
      next_word[c] = '0;
    end
    apply_channels();
    for (int k = 0; k < 6; k++) begin
      vd_ready[k] = 1'b1;
      next_ready[k] = 1'b1;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_fail=%d", max_fail)) max_fail = 1;
    void'($urandom(seed));
    lag_seed = seed;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case= given");
      $finish;
    end
    beat_file = {"tests/cases/", case_name, "_beats.hex"};
    pair_file = {"tests/cases/", case_name, "_pairs.hex"};
    for (int i = 0; i < HEADER_WORDS; i++) beats[i] = '0;
    $readmemh(beat_file, beats);
    $readmemh(pair_file, pairs);
    if (beats[0] != 44'h4C444D00002) begin
      $display("BENCH FAIL: %s is not a case file of this testbench", beat_file);
      $finish;
    end
    for (int c = 0; c < 4; c++) channel_start[c] = int'(beats[1 + c]);
    control_start = int'(beats[5]);
    for (int s = 0; s < 12; s++) stream_start[s] = int'(beats[6 + s]);
    watchdog_ns = real'(beats[18]);
    for (int c = 0; c < 4; c++) pos[c] = channel_start[c];
    for (int s = 0; s < 12; s++) ptr[s] = stream_start[s];
    capture = (int'(beats[control_start][43:40]) == C_CAPTURE);
    test_mode = capture;

    sys_phase = real'($urandom % 8000) / 1000.0;
    $display("case %s: %0d beat words, %0d pair words, watchdog %0.0f ns",
             case_name, beats[19], beats[20], watchdog_ns);
    started = 1'b1;

    // Power-up from the simulator's start state, which +verilator+rand+reset+2
    // makes random. An event-driven simulation clears a register with an
    // asynchronous reset only on a reset edge or on one of its clock edges,
    // and a synchronized reset that starts low has no edge, so by default the
    // ports are judged from a second reset on. +judge_powerup judges them
    // from the release of the first, a reset of the shortest length.
    #1.0;
    if ($test$plusargs("judge_powerup")) begin
      do_reset(RESET_MIN, 1'b0);
    end else begin
      for (int k = 0; k < 6; k++) vd_ready[k] = 1'b0;
      rst_n = 1'b0;
      #(RESET_MIN);
      rst_n = 1'b1;
      repeat (20) @(posedge tb_smp);
      powerup = 1'b0;
      enter_reset();
      #(RESET_MIN);
      leave_reset(1'b0);
    end
    run_control();
  end

endmodule

