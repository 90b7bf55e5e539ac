// Random-phase clock switch simulation of one sequencer and five muxes on a zero-delay netlist.
`timescale 1ps/1ps

module switch_tb;

  localparam longint SYS_HIGH_PS   = 4347;
  localparam longint SYS_LOW_PS    = 4348;
  localparam longint SYS_PERIOD_PS = SYS_HIGH_PS + SYS_LOW_PS;
  localparam longint SMP_HIGH_PS   = 15380;
  localparam longint SMP_LOW_PS    = 15381;
  localparam longint SMP_PERIOD_PS = SMP_HIGH_PS + SMP_LOW_PS;
  localparam longint MIN_PHASE_PS  = 4300;
  localparam longint TRUNK_PS      = 800;          // partition muxes, both sources alike
  localparam longint SWITCH_TIMEOUT_PS = 200_000_000;
  localparam int     MUXES = 5;
  localparam int     TOP_MUX = 4;
  localparam int     BINS = 20;
  localparam int     RING = 64;

  // STIMULUS
  logic       sys_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       sys_clk_trunk = 1'b0;
  logic       smp_clk_trunk = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] nbr_clk_ack = 2'b00;
  logic       sys_osc_on = 1'b1;
  logic       sys_stop_high = 1'b0;
  logic       measuring = 1'b0;

  wire        nbr_clk_sel;
  wire        sys_clk_req;
  wire [4:0]  core_clk;

  int switches_each_way;
  int completed [2];
  int errors;

  // DESIGN
`ifdef BLOCK
  // The block's final netlist, partitions included. Switches are asked for by rate-mode packets on channel 0,
  // and each mux output is watched at its test mux cell.
  logic [9:0] cfg_byte = '0;
  logic       cfg_beat = 1'b0;
  wire  [3:0] in_ready;

  passaic_ldm dut (
    .sys_clk      (sys_clk),
    .smp_clk      (smp_clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (18'd0),
    .scan_out     (),
    .sys_clk_req  (sys_clk_req),
    .nbr_clk_sel  (nbr_clk_sel),
    .nbr_clk_ack  (nbr_clk_ack),
    .ch0_in_i     (cfg_byte),
    .ch0_in_q     (10'd0),
    .ch0_in_csi   (6'd0),
    .ch0_in_seg   (4'd0),
    .ch0_in_sof   (1'b0),
    .ch0_in_cfg   (cfg_beat),
    .ch0_in_valid (cfg_beat),
    .ch0_in_ready (in_ready[0]),
    .ch0_err      (),
    .ch1_in_i     (10'd0),
    .ch1_in_q     (10'd0),
    .ch1_in_csi   (6'd0),
    .ch1_in_seg   (4'd0),
    .ch1_in_sof   (1'b0),
    .ch1_in_cfg   (1'b0),
    .ch1_in_valid (1'b0),
    .ch1_in_ready (in_ready[1]),
    .ch1_err      (),
    .ch2_in_i     (10'd0),
    .ch2_in_q     (10'd0),
    .ch2_in_csi   (6'd0),
    .ch2_in_seg   (4'd0),
    .ch2_in_sof   (1'b0),
    .ch2_in_cfg   (1'b0),
    .ch2_in_valid (1'b0),
    .ch2_in_ready (in_ready[2]),
    .ch2_err      (),
    .ch3_in_i     (10'd0),
    .ch3_in_q     (10'd0),
    .ch3_in_csi   (6'd0),
    .ch3_in_seg   (4'd0),
    .ch3_in_sof   (1'b0),
    .ch3_in_cfg   (1'b0),
    .ch3_in_valid (1'b0),
    .ch3_in_ready (in_ready[3]),
    .ch3_err      (),
    .vd0_data     (),
    .vd0_erase    (),
    .vd0_stream   (),
    .vd0_sof      (),
    .vd0_valid    (),
    .vd0_ready    (1'b1),
    .vd1_data     (),
    .vd1_erase    (),
    .vd1_stream   (),
    .vd1_sof      (),
    .vd1_valid    (),
    .vd1_ready    (1'b1),
    .vd2_data     (),
    .vd2_erase    (),
    .vd2_stream   (),
    .vd2_sof      (),
    .vd2_valid    (),
    .vd2_ready    (1'b1),
    .vd3_data     (),
    .vd3_erase    (),
    .vd3_stream   (),
    .vd3_sof      (),
    .vd3_valid    (),
    .vd3_ready    (1'b1),
    .vd4_data     (),
    .vd4_erase    (),
    .vd4_stream   (),
    .vd4_sof      (),
    .vd4_valid    (),
    .vd4_ready    (1'b1),
    .vd5_data     (),
    .vd5_erase    (),
    .vd5_stream   (),
    .vd5_sof      (),
    .vd5_valid    (),
    .vd5_ready    (1'b1)
  );

  assign core_clk[0] = dut.u_chan0.\u_clk_mux.u_test_mux.u_mux2 .X;
  assign core_clk[1] = dut.u_chan1.\u_clk_mux.u_test_mux.u_mux2 .X;
  assign core_clk[2] = dut.u_chan2.\u_clk_mux.u_test_mux.u_mux2 .X;
  assign core_clk[3] = dut.u_chan3.\u_clk_mux.u_test_mux.u_mux2 .X;
  assign core_clk[TOP_MUX] = dut.\u_clk_mux.u_test_mux.u_mux2 .X;
`else
  logic       sw_req = 1'b0;
  logic       sw_target = 1'b0;
  wire        sw_ack;
  wire        clk_sel;
  wire [9:0]  mux_ack;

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
    .core_clk  (core_clk[TOP_MUX])
  );

`endif

  // CLOCKS
  // smp_clk never stops. The sys_clk oscillator may be stopped, high or low,
  // while sys_clk_req is low, and restarts after a random delay.
  initial begin
    #($urandom_range(1, SMP_PERIOD_PS));
    forever begin
      smp_clk = 1'b1;
      #(SMP_HIGH_PS);
      smp_clk = 1'b0;
      #(SMP_LOW_PS);
    end
  end

  initial begin
    #($urandom_range(1, SYS_PERIOD_PS));
    forever begin
      sys_clk = 1'b1;
      #(SYS_HIGH_PS);
      if (!sys_osc_on && sys_stop_high) begin
        wait (sys_osc_on);
      end
      sys_clk = 1'b0;
      #(SYS_LOW_PS);
      if (!sys_osc_on && !sys_stop_high) begin
        wait (sys_osc_on);
      end
    end
  end

  always @(sys_clk) begin
    sys_clk_trunk <= #(TRUNK_PS) sys_clk;
  end

  always @(smp_clk) begin
    smp_clk_trunk <= #(TRUNK_PS) smp_clk;
  end

  int sys_restarts = 0;

  always @(posedge sys_clk_req) begin
    if (!sys_osc_on) begin
      #($urandom_range(1, 2_000_000));
      sys_osc_on = 1'b1;
      sys_restarts++;
    end
  end

  // NEIGHBOURS
  for (genvar side = 0; side < 2; side++) begin : g_nbr
    always @(nbr_clk_sel) begin
      #($urandom_range(1, 1_000_000));
      nbr_clk_ack[side] = nbr_clk_sel;
    end
  end

  // EDGE HISTORY
  longint sys_rise [RING];
  longint smp_rise [RING];
  int     sys_rise_count = 0;
  int     smp_rise_count = 0;

  always @(posedge sys_clk) begin
    sys_rise[sys_rise_count % RING] = $time;
    sys_rise_count++;
  end

  always @(posedge smp_clk) begin
    smp_rise[smp_rise_count % RING] = $time;
    smp_rise_count++;
  end

  function automatic longint first_rise_from(input bit of_sys, input longint from_ps);
    longint found;
    int     count;
    found = -1;
    count = of_sys ? sys_rise_count : smp_rise_count;
    for (int back = 1; back <= RING && back <= count; back++) begin
      longint edge_ps;
      edge_ps = of_sys ? sys_rise[(count - back) % RING] : smp_rise[(count - back) % RING];
      if (edge_ps >= from_ps) begin
        found = edge_ps;
      end
    end
    return found;
  endfunction

  function automatic longint last_smp_rise_upto(input longint upto_ps);
    longint found;
    found = -1;
    for (int back = 1; back <= RING && back <= smp_rise_count; back++) begin
      longint edge_ps;
      edge_ps = smp_rise[(smp_rise_count - back) % RING];
      if (edge_ps <= upto_ps && found < 0) begin
        found = edge_ps;
      end
    end
    return found;
  endfunction

  // PHASE MONITOR
  // A high phase over 10 ns is an smp_clk pulse, a shorter one a sys_clk
  // pulse, and a change of kind is a switch. Its phase a, at the top mux, is
  // the time from an smp_clk rising edge to the next sys_clk rising edge: from
  // the last smp_clk pulse to full-seg, and up to the last sys_clk pulse
  // (modulo the sys_clk period) to partial.
  longint min_high [MUXES];
  longint min_low [MUXES];
  int     switched [MUXES][2];
  int     short_phases;
  int     bin_count [2][BINS];
  longint phase_min [2];
  longint phase_max [2];
  longint gap_min [2];

  for (genvar mux = 0; mux < MUXES; mux++) begin : g_monitor
    longint last_edge;
    longint last_rise;
    longint last_fall;
    longint last_pulse_rise;
    int     last_kind;
    bit     started;

    initial begin
      min_high[mux] = 64'h7fff_ffff_ffff_ffff;
      min_low[mux]  = 64'h7fff_ffff_ffff_ffff;
      started   = 1'b0;
      last_kind = -1;
    end

    always @(core_clk[mux]) begin
      if (measuring) begin
        longint now_ps;
        longint phase_ps;
        now_ps = $time;
        phase_ps = now_ps - last_edge;
        if (started && core_clk[mux]) begin
          if (phase_ps < min_low[mux]) begin
            min_low[mux] = phase_ps;
          end
          if (phase_ps < MIN_PHASE_PS) begin
            short_phases++;
            if (short_phases <= 10) begin
              $display("SWITCH_SIM short low phase mux=%0d at %0d ps: %0d ps", mux, now_ps, phase_ps);
            end
          end
        end
        if (started && !core_clk[mux]) begin
          int kind;
          if (phase_ps < min_high[mux]) begin
            min_high[mux] = phase_ps;
          end
          if (phase_ps < MIN_PHASE_PS) begin
            short_phases++;
            if (short_phases <= 10) begin
              $display("SWITCH_SIM short high phase mux=%0d at %0d ps: %0d ps", mux, now_ps, phase_ps);
            end
          end
          kind = (phase_ps < 10_000) ? 1 : 0;
          if (last_kind != -1 && kind != last_kind) begin
            switched[mux][kind]++;
            if (last_rise - last_fall < gap_min[kind]) begin
              gap_min[kind] = last_rise - last_fall;
            end
            if (mux == TOP_MUX) begin
              longint reference_edge;
              reference_edge = (kind == 1) ? first_rise_from(1'b1, last_pulse_rise) : last_smp_rise_upto(last_pulse_rise);
              if (reference_edge < 0) begin
                $display("SWITCH_SIM FAIL: no reference edge found for the switch at %0d ps", last_pulse_rise);
                errors++;
              end else begin
                longint phase_a;
                phase_a = (kind == 1) ? reference_edge - last_pulse_rise : (last_pulse_rise - reference_edge) % SYS_PERIOD_PS;
                if (phase_a < phase_min[kind]) begin
                  phase_min[kind] = phase_a;
                end
                if (phase_a > phase_max[kind]) begin
                  phase_max[kind] = phase_a;
                end
                bin_count[kind][int'(phase_a * BINS / SYS_PERIOD_PS) % BINS]++;
              end
            end
          end
          last_kind = kind;
          last_pulse_rise = last_rise;
        end
        if (core_clk[mux]) begin
          last_rise = now_ps;
        end else begin
          last_fall = now_ps;
        end
        last_edge = now_ps;
        started = 1'b1;
      end
    end
  end

  // SWITCHES
  longint progress_ps = 0;

`ifdef BLOCK
  // A rate-mode packet (header 0x31, then 1 for full-seg or 0 for partial) is offered on core_clk. in_ready is
  // registered, so it is read at the falling edge before the edge that takes the byte.
  logic [3:0] ready_seen = 4'd0;

  always @(negedge core_clk[TOP_MUX]) begin
    ready_seen = in_ready;
  end

  task automatic send_byte(input logic [7:0] value);
    @(posedge core_clk[TOP_MUX]);
    #(1);
    cfg_byte = {2'b00, value};
    cfg_beat = 1'b1;
    do begin
      @(negedge core_clk[TOP_MUX]);
      @(posedge core_clk[TOP_MUX]);
    end while (!ready_seen[0]);
    ready_seen = 4'd0;
    #(1);
    cfg_beat = 1'b0;
  endtask

  task automatic switch_to(input logic target, input int number);
    longint waited;
    send_byte(8'h31);
    send_byte({7'd0, target});
    waited = 0;
    while (!(ready_seen == 4'hf && nbr_clk_sel === target && sys_clk_req === target) && waited < SWITCH_TIMEOUT_PS) begin
      #(1000);
      waited += 1000;
    end
    if (ready_seen != 4'hf) begin
      $display("SWITCH_SIM FAIL: switch %0d to %b, in_ready %b after %0d us", number, target, ready_seen,
               SWITCH_TIMEOUT_PS / 1_000_000);
      errors++;
    end
    if (nbr_clk_sel !== target || sys_clk_req !== target) begin
      $display("SWITCH_SIM FAIL: switch %0d to %b, nbr_clk_sel %b sys_clk_req %b", number, target, nbr_clk_sel,
               sys_clk_req);
      errors++;
    end
    if ({dut.u_chan3.clk_ack, dut.u_chan2.clk_ack, dut.u_chan1.clk_ack, dut.u_chan0.clk_ack} !== {4{target, ~target}}) begin
      $display("SWITCH_SIM FAIL: switch %0d to %b, partition clk_ack %b %b %b %b", number, target,
               dut.u_chan3.clk_ack, dut.u_chan2.clk_ack, dut.u_chan1.clk_ack, dut.u_chan0.clk_ack);
      errors++;
    end
  endtask

  // A stopped core_clk must not hang the bench.
  always begin
    #(SWITCH_TIMEOUT_PS / 10);
    if ($time - progress_ps > 2 * SWITCH_TIMEOUT_PS) begin
      $display("SWITCH_SIM FAIL: no switch finished for %0d us", 2 * SWITCH_TIMEOUT_PS / 1_000_000);
      $finish;
    end
  end
`else
  task automatic wait_ack(input logic level, input int number);
    longint waited;
    waited = 0;
    while (sw_ack !== level && waited < SWITCH_TIMEOUT_PS) begin
      #(1000);
      waited += 1000;
    end
    if (sw_ack !== level) begin
      $display("SWITCH_SIM FAIL: switch %0d, sw_ack not %b after %0d us", number, level, SWITCH_TIMEOUT_PS / 1_000_000);
      errors++;
    end
  endtask

  task automatic check_switched(input logic target, input int number);
    if (clk_sel !== target || nbr_clk_sel !== target || sys_clk_req !== target) begin
      $display("SWITCH_SIM FAIL: switch %0d to %b, clk_sel %b nbr_clk_sel %b sys_clk_req %b",
               number, target, clk_sel, nbr_clk_sel, sys_clk_req);
      errors++;
    end
    if (mux_ack !== {5{target, ~target}}) begin
      $display("SWITCH_SIM FAIL: switch %0d to %b, mux_ack %b", number, target, mux_ack);
      errors++;
    end
  endtask

  task automatic switch_to(input logic target, input int number);
    sw_target = target;
    #($urandom_range(1, 5000));
    sw_req = 1'b1;
    wait_ack(1'b1, number);
    if (errors == 0) begin
      check_switched(target, number);
      #($urandom_range(1, 100_000));
      sw_req = 1'b0;
      wait_ack(1'b0, number);
    end
  endtask
`endif

  initial begin
    string name [MUXES];
    bit    swept;
    name = '{"chan0", "chan1", "chan2", "chan3", "top"};
    switched = '{default: '{0, 0}};
    bin_count = '{default: '{default: 0}};
    errors = 0;
    short_phases = 0;
    completed = '{0, 0};
    phase_min = '{64'h7fff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff};
    phase_max = '{0, 0};
    gap_min = '{64'h7fff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff};
    if (!$value$plusargs("switches=%d", switches_each_way)) begin
      switches_each_way = 200;
    end
    if (switches_each_way < 200) begin
      $display("SWITCH_SIM FAIL: %0d switches each way asked, at least 200 are required", switches_each_way);
      $finish;
    end

    // The flop models clear on the falling edge of rst_n, so it falls after time zero. A register behind a
    // closed clock gate would otherwise keep its random start value.
    #(1000);
    rst_n = 1'b0;
    #(5 * SMP_PERIOD_PS + $urandom_range(0, SMP_PERIOD_PS));
    rst_n = 1'b1;
    measuring = 1'b1;
    #(20 * SMP_PERIOD_PS);

    for (int number = 0; number < 2 * switches_each_way && errors == 0; number++) begin
      logic target;
      target = (number % 2 == 0);
      #($urandom_range(1, 40 * SMP_PERIOD_PS));
      switch_to(target, number);
      progress_ps = $time;
      if (errors == 0) begin
        completed[target]++;
      end
      if (!target && $urandom_range(0, 1) == 1) begin
        #($urandom_range(1, 1_000_000));
        sys_stop_high = $urandom_range(0, 1) == 1;
        if (!sys_clk_req) begin
          sys_osc_on = 1'b0;
        end
      end
    end
    #(20 * SMP_PERIOD_PS);

    // VERDICT
    for (int mux = 0; mux < MUXES; mux++) begin
      $display("SWITCH_SIM mux=%s min_high_ns=%.3f min_low_ns=%.3f switched_to_full=%0d switched_to_partial=%0d",
               name[mux], real'(min_high[mux]) / 1000.0, real'(min_low[mux]) / 1000.0, switched[mux][1], switched[mux][0]);
      if (switched[mux][1] != completed[1] || switched[mux][0] != completed[0]) begin
        $display("SWITCH_SIM FAIL: mux %s switched %0d and %0d times for %0d and %0d switches",
                 name[mux], switched[mux][1], switched[mux][0], completed[1], completed[0]);
        errors++;
      end
    end
    $display("SWITCH_SIM switches to_full=%0d to_partial=%0d asked=%0d each way, sys_clk restarted %0d times",
             completed[1], completed[0], switches_each_way, sys_restarts);
    for (int kind = 1; kind >= 0; kind--) begin
      int fewest;
      fewest = bin_count[kind][0];
      for (int bin = 1; bin < BINS; bin++) begin
        if (bin_count[kind][bin] < fewest) begin
          fewest = bin_count[kind][bin];
        end
      end
      $display("SWITCH_SIM %s phase_a_min_ns=%.3f phase_a_max_ns=%.3f of %.3f bins=%0d fewest_per_bin=%0d gap_min_ns=%.3f",
               kind == 1 ? "to_full" : "to_partial", real'(phase_min[kind]) / 1000.0, real'(phase_max[kind]) / 1000.0,
               real'(SYS_PERIOD_PS) / 1000.0, BINS, fewest, real'(gap_min[kind]) / 1000.0);
      swept = fewest > 0;
      if (!swept) begin
        $display("SWITCH_SIM FAIL: phase a of the switches %s does not cover the period",
                 kind == 1 ? "to full-seg" : "to partial");
        errors++;
      end
    end
    if (completed[1] < switches_each_way || completed[0] < switches_each_way) begin
      $display("SWITCH_SIM FAIL: fewer switches completed than asked");
      errors++;
    end
    if (short_phases > 0) begin
      $display("SWITCH_SIM FAIL: %0d phases under %.1f ns", short_phases, real'(MIN_PHASE_PS) / 1000.0);
      errors++;
    end
    if (errors == 0) begin
      $display("SWITCH_SIM PASS");
    end else begin
      $display("SWITCH_SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
