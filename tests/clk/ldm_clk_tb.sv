// Unit testbench of the clock sequencer and five glitch-free muxes.
`timescale 1ps/1ps

module ldm_clk_tb;

  localparam longint SYS_HIGH_PS   = 4347;
  localparam longint SYS_LOW_PS    = 4348;
  localparam longint SYS_PERIOD_PS = SYS_HIGH_PS + SYS_LOW_PS;
  localparam longint SMP_HIGH_PS   = 15380;
  localparam longint SMP_LOW_PS    = 15381;
  localparam longint SMP_PERIOD_PS = SMP_HIGH_PS + SMP_LOW_PS;
  localparam longint RESET_PS      = 4 * SMP_PERIOD_PS;
  localparam longint MIN_PHASE_PS  = 4300;
  localparam longint TRUNK_PS      = 800;
  localparam longint SWITCH_TIMEOUT_PS = 100_000_000;
  localparam int     MUXES = 5;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_TARGET,
    SEQ_SYS_CLK_WAIT,
    SEQ_ACK_WAIT,
    SEQ_DONE
  } seq_state_t;

  // STIMULUS
  logic       sys_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       sys_clk_trunk = 1'b0;
  logic       smp_clk_trunk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sw_req = 1'b0;
  logic       sw_target = 1'b0;
  logic [1:0] nbr_clk_ack = 2'b00;
  logic       sys_run = 1'b1;
  logic       sys_stop_high = 1'b0;
  int         sys_rises_since_start = 0;
  longint     nbr_delay_ps [2] = '{1000, 1000};

  wire        sw_ack;
  wire        clk_sel;
  wire        nbr_clk_sel;
  wire        sys_clk_req;
  wire [9:0]  mux_ack;
  wire [4:0]  core_clk;

  string      test_name;
  int         errors = 0;
  bit         judging = 1'b0;

  // DESIGN
  ldm_clk_seq u_clk_seq (
    .smp_clk     (smp_clk),
    .sys_clk     (sys_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .sw_req      (sw_req),
    .sw_target   (sw_target),
    .sw_ack      (sw_ack),
    .clk_sel     (clk_sel),
    .mux_ack     (mux_ack),
    .nbr_clk_sel (nbr_clk_sel),
    .nbr_clk_ack (nbr_clk_ack),
    .sys_clk_req (sys_clk_req)
  );

  for (genvar chan = 0; chan < 4; chan++) begin : g_chan
    ldm_clk_mux u_clk_mux (
      .sys_clk   (sys_clk_trunk),
      .smp_clk   (smp_clk_trunk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .clk_sel   (clk_sel),
      .clk_ack   (mux_ack[2*chan+1:2*chan]),
      .core_clk  (core_clk[chan])
    );
  end

  ldm_clk_mux u_clk_mux (
    .sys_clk   (sys_clk),
    .smp_clk   (smp_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .clk_sel   (clk_sel),
    .clk_ack   (mux_ack[9:8]),
    .core_clk  (core_clk[4])
  );

  // CLOCKS
  initial begin
    #($urandom_range(1, SMP_PERIOD_PS));
    forever begin
      smp_clk = 1'b1;
      #(SMP_HIGH_PS);
      smp_clk = 1'b0;
      #(SMP_LOW_PS);
    end
  end

  // A stopped sys_clk holds its level, low or high, until sys_run rises.
  initial begin
    #($urandom_range(1, SYS_PERIOD_PS));
    forever begin
      if (!sys_run) begin
        wait (sys_run);
        sys_rises_since_start = 0;
      end
      sys_clk = 1'b1;
      sys_rises_since_start++;
      #(SYS_HIGH_PS);
      if (!sys_run && sys_stop_high) begin
        wait (sys_run);
        sys_rises_since_start = 0;
      end
      sys_clk = 1'b0;
      #(SYS_LOW_PS);
    end
  end

  always @(sys_clk) begin
    sys_clk_trunk <= #(TRUNK_PS) sys_clk;
  end

  always @(smp_clk) begin
    smp_clk_trunk <= #(TRUNK_PS) smp_clk;
  end

  // NEIGHBOURS
  for (genvar side = 0; side < 2; side++) begin : g_nbr
    always @(nbr_clk_sel) begin
      #(nbr_delay_ps[side]);
      nbr_clk_ack[side] = nbr_clk_sel;
    end
  end

  // CHECKS
  task automatic fail(input string message);
    $display("FAIL %s at %0d ps: %s", test_name, $time, message);
    errors++;
  endtask

  longint ack_change_ps = 0;

  always @(mux_ack or nbr_clk_ack) begin
    ack_change_ps = $time;
  end

  always @(posedge sw_ack) begin
    if (!sw_req) begin
      fail("sw_ack rose without sw_req");
    end
    if (mux_ack !== {5{clk_sel, ~clk_sel}} || nbr_clk_ack !== {2{clk_sel}}) begin
      fail($sformatf("sw_ack rose with mux_ack %b nbr_clk_ack %b for clk_sel %b", mux_ack, nbr_clk_ack, clk_sel));
    end
    if ($time - ack_change_ps < SMP_PERIOD_PS) begin
      fail("sw_ack rose within one smp_clk period of an acknowledge");
    end
    if (sys_clk_req !== clk_sel) begin
      fail("sw_ack rose with sys_clk_req unlike clk_sel");
    end
  end

  always @(negedge sw_ack) begin
    if (sw_req && rst_n) begin
      fail("sw_ack fell while sw_req is high");
    end
  end

  always @(posedge clk_sel) begin
    if (sys_rises_since_start < 16 || !sys_run) begin
      fail($sformatf("clk_sel rose after %0d sys_clk edges", sys_rises_since_start));
    end
    if (!sys_clk_req) begin
      fail("clk_sel rose with sys_clk_req low");
    end
  end

  always @(negedge sys_clk_req) begin
    if (rst_n && (clk_sel || mux_ack !== {5{2'b01}} || nbr_clk_ack !== 2'b00)) begin
      fail($sformatf("sys_clk_req fell with clk_sel %b mux_ack %b nbr_clk_ack %b", clk_sel, mux_ack, nbr_clk_ack));
    end
  end

  // PHASE MONITOR
  // Phases that overlap a reset are not judged, because the reset clears the
  // gates at once.
  longint min_high [MUXES];
  longint min_low [MUXES];
  longint last_period [MUXES];

  for (genvar mux = 0; mux < MUXES; mux++) begin : g_monitor
    longint last_edge;
    longint last_rise;
    bit     started;

    initial begin
      min_high[mux] = 64'h7fff_ffff_ffff_ffff;
      min_low[mux]  = 64'h7fff_ffff_ffff_ffff;
      last_period[mux] = 0;
      started = 1'b0;
    end

    always @(negedge rst_n) begin
      started = 1'b0;
      last_period[mux] = 0;
    end

    always @(core_clk[mux]) begin
      if (rst_n && judging) begin
        longint phase_ps;
        phase_ps = $time - last_edge;
        if (started) begin
          if (core_clk[mux] && phase_ps < min_low[mux]) begin
            min_low[mux] = phase_ps;
          end
          if (!core_clk[mux] && phase_ps < min_high[mux]) begin
            min_high[mux] = phase_ps;
          end
          if (phase_ps < MIN_PHASE_PS) begin
            fail($sformatf("mux %0d %0s phase of %0d ps", mux, core_clk[mux] ? "low" : "high", phase_ps));
          end
          if (core_clk[mux]) begin
            last_period[mux] = $time - last_rise;
          end
        end
        if (core_clk[mux]) begin
          last_rise = $time;
        end
        last_edge = $time;
        started = 1'b1;
      end
    end
  end

  // SEQUENCES
  task automatic smp_cycles(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    sw_req = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
  endtask

  task automatic wait_ack(input logic level, input longint timeout_ps, output bit seen);
    longint waited;
    waited = 0;
    while (sw_ack !== level && waited < timeout_ps) begin
      #(997);
      waited += 997;
    end
    seen = (sw_ack === level);
  endtask

  task automatic check_source(input logic full);
    longint expected;
    expected = full ? SYS_PERIOD_PS : SMP_PERIOD_PS;
    smp_cycles(4);
    for (int mux = 0; mux < MUXES; mux++) begin
      if (last_period[mux] != expected) begin
        fail($sformatf("mux %0d runs at a period of %0d ps, not %0d", mux, last_period[mux], expected));
      end
    end
    if (clk_sel !== full || nbr_clk_sel !== full || sys_clk_req !== full) begin
      fail($sformatf("clk_sel %b nbr_clk_sel %b sys_clk_req %b in %s", clk_sel, nbr_clk_sel, sys_clk_req,
                     full ? "full-seg" : "partial reception"));
    end
  endtask

  task automatic switch_to(input logic full);
    bit seen;
    sw_target = full;
    #($urandom_range(1, 3000));
    sw_req = 1'b1;
    wait_ack(1'b1, SWITCH_TIMEOUT_PS, seen);
    if (!seen) begin
      fail($sformatf("no sw_ack for the switch to %s", full ? "full-seg" : "partial reception"));
    end
    #($urandom_range(1, 50_000));
    sw_req = 1'b0;
    wait_ack(1'b0, SWITCH_TIMEOUT_PS, seen);
    if (!seen) begin
      fail("sw_ack stays high after sw_req fell");
    end
    check_source(full);
  endtask

  task automatic expect_waiting();
    if (u_clk_seq.state !== SEQ_SYS_CLK_WAIT || sw_ack || clk_sel || !sys_clk_req) begin
      fail($sformatf("not waiting for sys_clk: state %0d sw_ack %b clk_sel %b sys_clk_req %b",
                     u_clk_seq.state, sw_ack, clk_sel, sys_clk_req));
    end
    for (int mux = 0; mux < MUXES; mux++) begin
      if (last_period[mux] != SMP_PERIOD_PS) begin
        fail($sformatf("mux %0d runs at %0d ps while waiting for sys_clk", mux, last_period[mux]));
      end
    end
  endtask

  task automatic stopped_switch_and_reset();
    bit seen;
    sw_target = 1'b1;
    sw_req = 1'b1;
    wait_ack(1'b1, 200_000_000, seen);
    if (seen) begin
      fail("switch to full-seg done with sys_clk stopped");
    end
    expect_waiting();
    apply_reset();
    smp_cycles(10);
    check_source(1'b0);
    if (sw_ack) begin
      fail("sw_ack high after reset");
    end
  endtask

  // TESTS
  task automatic test_both_ways();
    for (int round = 0; round < 6; round++) begin
      switch_to(1'b1);
      if (round == 2) begin
        switch_to(1'b1);
      end
      smp_cycles($urandom_range(1, 30));
      switch_to(1'b0);
      if (round == 3) begin
        switch_to(1'b0);
      end
      if (round % 2 == 1) begin
        sys_stop_high = round == 3;
        sys_run = 1'b0;
        smp_cycles(5);
        fork
          begin
            @(posedge sys_clk_req);
            #($urandom_range(1, 3_000_000));
            sys_run = 1'b1;
          end
        join_none
      end
      smp_cycles($urandom_range(1, 30));
    end
  endtask

  task automatic test_sys_stopped(input logic level);
    sys_stop_high = level;
    sys_run = 1'b0;
    sys_clk = level;
    stopped_switch_and_reset();

    // Bursts of 15 edges with gaps of three smp_clk cycles never complete the count.
    sw_target = 1'b1;
    sw_req = 1'b1;
    smp_cycles(10);
    for (int burst = 0; burst < 8; burst++) begin
      sys_rises_since_start = 0;
      sys_run = 1'b1;
      wait (sys_rises_since_start >= 15);
      sys_run = 1'b0;
      smp_cycles(3);
    end
    expect_waiting();
    sys_run = 1'b1;
    wait (sw_ack);
    #(20_000);
    sw_req = 1'b0;
    wait (!sw_ack);
    check_source(1'b1);
    switch_to(1'b0);

    sys_run = 1'b0;
    smp_cycles(3);
    stopped_switch_and_reset();
    sys_run = 1'b1;
    switch_to(1'b1);
    switch_to(1'b0);
  endtask

  task automatic test_reset_in_switch();
    seq_state_t states [4];
    states = '{SEQ_TARGET, SEQ_SYS_CLK_WAIT, SEQ_ACK_WAIT, SEQ_DONE};
    for (int round = 0; round < 48; round++) begin
      logic       full;
      seq_state_t state;
      full = round % 2 == 0;
      state = states[(round / 2) % 4];
      if (!full && state == SEQ_SYS_CLK_WAIT) begin
        state = SEQ_ACK_WAIT;
      end
      if (!full) begin
        switch_to(1'b1);
      end
      sw_target = full;
      sw_req = 1'b1;
      wait (u_clk_seq.state == state);
      #($urandom_range(0, state == SEQ_ACK_WAIT ? 4 * SMP_PERIOD_PS : SMP_PERIOD_PS));
      apply_reset();
      smp_cycles(12);
      check_source(1'b0);
      if (round % 8 == 7) begin
        switch_to(1'b1);
        switch_to(1'b0);
      end
    end
  endtask

  task automatic test_late_nbr();
    for (int round = 0; round < 3; round++) begin
      nbr_delay_ps[0] = (round != 1) ? 20_000_000 : 1000;
      nbr_delay_ps[1] = (round != 0) ? 20_000_000 : 1000;
      switch_to(1'b1);
      switch_to(1'b0);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "both_ways";
    end
    rst_n = 1'b1;
    if (test_name == "sys_stopped_high") begin
      sys_run = 1'b0;
      sys_stop_high = 1'b1;
      sys_clk = 1'b1;
    end
    if (test_name == "sys_stopped_low") begin
      sys_run = 1'b0;
    end

    // Power-up with sys_clk stopped, every sys_clk reset synchronizer released
    // and every sys_clk gate latch open. RTL simulation cannot show a flop that
    // starts under a reset already low while its clock stands, so the
    // synchronizers are set released, and the reset below makes their edge.
    if (!sys_run) begin
      #(500);
      u_clk_seq.u_sys_rst.stage1 = 1'b1;
      u_clk_seq.u_sys_rst.stage2 = 1'b1;
      u_clk_mux.u_sys_rst.stage1 = 1'b1;
      u_clk_mux.u_sys_rst.stage2 = 1'b1;
      u_clk_mux.u_sys_gate.u_latch.IQ = 1'b1;
      g_chan[0].u_clk_mux.u_sys_rst.stage1 = 1'b1;
      g_chan[0].u_clk_mux.u_sys_rst.stage2 = 1'b1;
      g_chan[0].u_clk_mux.u_sys_gate.u_latch.IQ = 1'b1;
      g_chan[1].u_clk_mux.u_sys_rst.stage1 = 1'b1;
      g_chan[1].u_clk_mux.u_sys_rst.stage2 = 1'b1;
      g_chan[1].u_clk_mux.u_sys_gate.u_latch.IQ = 1'b1;
      g_chan[2].u_clk_mux.u_sys_rst.stage1 = 1'b1;
      g_chan[2].u_clk_mux.u_sys_rst.stage2 = 1'b1;
      g_chan[2].u_clk_mux.u_sys_gate.u_latch.IQ = 1'b1;
      g_chan[3].u_clk_mux.u_sys_rst.stage1 = 1'b1;
      g_chan[3].u_clk_mux.u_sys_rst.stage2 = 1'b1;
      g_chan[3].u_clk_mux.u_sys_gate.u_latch.IQ = 1'b1;
      #(500);
      if (u_clk_mux.sys_gclk !== sys_clk) begin
        fail("latch deposit did not open the sys_clk gate");
      end
    end

    #(1000);
    rst_n = 1'b0;
    #(1);
    if (u_clk_mux.sys_gclk !== 1'b0 || u_clk_mux.u_sys_gate.enable_latched !== 1'b0) begin
      fail("reset leaves the sys_clk gate open");
    end
    #(RESET_PS);
    rst_n = 1'b1;
    judging = 1'b1;
    smp_cycles(12);
    check_source(1'b0);

    case (test_name)
      "both_ways":        test_both_ways();
      "sys_stopped_low":  test_sys_stopped(1'b0);
      "sys_stopped_high": test_sys_stopped(1'b1);
      "reset_in_switch":  test_reset_in_switch();
      "late_nbr":         test_late_nbr();
      default:            fail("unknown test");
    endcase

    for (int mux = 0; mux < MUXES; mux++) begin
      $display("PHASES %s mux=%0d min_high_ns=%.3f min_low_ns=%.3f", test_name, mux,
               real'(min_high[mux]) / 1000.0, real'(min_low[mux]) / 1000.0);
    end
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    fail("watchdog");
    $display("TEST %s FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
