// Unit testbench of the sorter and demapper against a beat-order reference.
module ldm_front_tb;
  import ldm_pkg::*;

  typedef struct {
    bit       cfg;
    bit [7:0] data;          // configuration byte
    int       i;
    int       q;
    int       csi;
    int       seg;
    bit       sof;
    bit       swaps;         // this sof puts the pending set in place
  } beat_t;

  typedef struct {
    int        layer;
    bit [23:0] bits;
    bit        sof;
  } expect_t;

  typedef struct {
    bit [25:0] map;
    int        modulation [3];
    int        rate [3];
  } set_t;

  // DUT SIGNALS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        quiesce = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic [5:0]  in_csi = '0;
  logic [3:0]  in_seg = '0;
  logic        in_sof = 1'b0;
  logic        in_cfg = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        err;
  logic [7:0]  cfg_data;
  logic        cfg_last;
  logic        cfg_valid;
  logic        cfg_ready = 1'b0;
  logic [7:0]  par_data = '0;
  logic        par_last = 1'b0;
  logic        par_valid = 1'b0;
  logic        par_done = 1'b0;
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
  logic        dm_ready = 1'b0;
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
  logic        drained = 1'b0;
  logic        swap;

  always #5 clk = ~clk;

  ldm_sorter u_sorter (
    .clk, .rst_n, .quiesce,
    .in_i, .in_q, .in_csi, .in_seg, .in_sof, .in_cfg, .in_valid, .in_ready, .err,
    .cfg_data, .cfg_last, .cfg_valid, .cfg_ready, .par_data, .par_last, .par_valid, .par_done,
    .sort_valid, .sort_i, .sort_q, .sort_csi, .sort_scale, .sort_mod, .sort_layer, .sort_sof,
    .sort_ready (dm_ready), .pipe_empty,
    .mod_a, .mod_b, .mod_c, .rate_a, .rate_b, .rate_c, .nseg_a, .nseg_b, .nseg_c,
    .flush, .drained, .swap
  );

  ldm_demapper u_demapper (
    .clk, .rst_n,
    .in_valid (sort_valid), .in_i (sort_i), .in_q (sort_q), .in_csi (sort_csi), .in_scale (sort_scale),
    .in_mod (sort_mod), .in_layer (sort_layer), .in_sof (sort_sof), .empty (pipe_empty),
    .dm_valid, .dm_ready, .dm_layer, .dm_soft, .dm_sof
  );

  // REFERENCE
  beat_t   beats [$];
  expect_t expected [$];
  set_t    ref_current;
  set_t    ref_pending;
  bit      ref_pending_valid;
  int      ref_scale;
  bit [2:0] ref_marks;
  bit      ref_open;
  int      ref_left;
  bit [3:0] ref_type;
  bit [3:0] ref_length;
  bit [7:0] ref_payload [$];
  int      ref_discards;
  set_t    swap_sets [$];       // set that each swap must put in place
  int      failures = 0;

  function automatic int soft_value(int metric, int csi, int scale);
    longint product;
    longint value;
    product = longint'(metric) * csi * scale + 32768;
    value   = product >>> 16;
    if (value > 7) value = 7;
    if (value < -7) value = -7;
    return int'(value);
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit [23:0] soft_word(int x, int y, int modulation, int csi, int scale);
    int metric [6];
    int lanes;
    bit [23:0] word;
    metric[0] = x;
    metric[1] = y;
    if (modulation == 1) begin
      metric[2] = magnitude(x) - 128;
      metric[3] = magnitude(y) - 128;
      lanes = 4;
    end else if (modulation == 2) begin
      metric[2] = magnitude(x) - 256;
      metric[3] = magnitude(y) - 256;
      metric[4] = magnitude(256 - magnitude(x)) - 128;
      metric[5] = magnitude(256 - magnitude(y)) - 128;
      lanes = 6;
    end else begin
      lanes = 2;
    end
    word = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      word[4*lane +: 4] = 4'(soft_value(metric[lane], csi, scale));
    end
    return word;
  endfunction

  function automatic set_t default_set();
    set_t set;
    set.map = DEFAULT_SEGMENT_MAP;
    set.modulation = '{0, 2, 0};
    set.rate = '{1, 2, 0};
    return set;
  endfunction

  function automatic int count_layer(bit [25:0] map, int layer);
    int total = 0;
    for (int segment = 0; segment < 13; segment++) begin
      if (map[2*segment +: 2] == layer) total++;
    end
    return total;
  endfunction

  // Runs one beat through the reference in arrival order.
  task automatic reference_beat(int index);
    beat_t beat;
    beat = beats[index];
    if (beat.cfg) begin
      bit last;
      if (!ref_open) begin
        ref_type   = beat.data[7:4];
        ref_length = beat.data[3:0];
        ref_payload.delete();
        ref_left   = ref_length;
        ref_open   = (ref_length != 0);
        last       = (ref_length == 0);
      end else begin
        ref_payload.push_back(beat.data);
        ref_left--;
        last     = (ref_left == 0);
        ref_open = !last;
      end
      if (last && ref_type == 1 && ref_length == 7) begin
        ref_pending.map = {ref_payload[3][1:0], ref_payload[2], ref_payload[1], ref_payload[0]};
        for (int layer = 0; layer < 3; layer++) begin
          ref_pending.modulation[layer] = (ref_payload[4+layer][1:0] == 3) ? 2 : ref_payload[4+layer][1:0];
          ref_pending.rate[layer]       = (ref_payload[4+layer][4:2] > 4) ? 4 : ref_payload[4+layer][4:2];
        end
        ref_pending_valid = 1'b1;
      end
      if (last && ref_type == 2 && ref_length == 1) begin
        ref_scale = ref_payload[0];
      end
    end else begin
      int layer;
      bit [2:0] marks;
      beats[index].swaps = beat.sof && ref_pending_valid;
      if (beat.sof && ref_pending_valid) begin
        ref_current = ref_pending;
        ref_pending_valid = 1'b0;
        swap_sets.push_back(ref_current);
      end
      layer = (beat.seg > 12) ? 3 : ref_current.map[2*beat.seg +: 2];
      marks = beat.sof ? 3'b111 : ref_marks;
      if (layer == 3) begin
        ref_discards++;
        ref_marks = marks;
      end else begin
        expect_t entry;
        entry.layer = layer;
        entry.sof   = marks[layer];
        entry.bits  = soft_word(beat.i, beat.q, ref_current.modulation[layer], beat.csi, ref_scale);
        expected.push_back(entry);
        ref_marks = marks & ~(3'b001 << layer);
      end
    end
  endtask

  // STIMULUS
  function automatic int random_axis();
    case ($urandom_range(0, 5))
      0: return -512;
      1: return 511;
      2: return $urandom_range(0, 40) - 20;
      default: return int'($urandom_range(0, 1023)) - 512;
    endcase
  endfunction

  task automatic add_carrier(bit sof, int seg);
    beat_t beat;
    beat.cfg = 1'b0;
    beat.data = '0;
    beat.i = random_axis();
    beat.q = random_axis();
    beat.csi = ($urandom_range(0, 3) == 0) ? 63 : $urandom_range(0, 63);
    beat.seg = seg;
    beat.sof = sof;
    beat.swaps = 1'b0;
    beats.push_back(beat);
  endtask

  task automatic add_byte(bit [7:0] data);
    beat_t beat;
    beat.cfg = 1'b1;
    beat.data = data;
    beat.i = 0;
    beat.q = 0;
    beat.csi = 0;
    beat.seg = 0;
    beat.sof = 1'b0;
    beat.swaps = 1'b0;
    beats.push_back(beat);
  endtask

  function automatic int random_segment();
    return ($urandom_range(0, 15) == 0) ? $urandom_range(13, 15) : $urandom_range(0, 12);
  endfunction

  // Packet bytes, optionally with carriers between them.
  task automatic add_packet(bit [7:0] packet [$], bit interleave);
    foreach (packet[index]) begin
      add_byte(packet[index]);
      if (interleave && index + 1 < packet.size()) begin
        repeat ($urandom_range(0, 3)) add_carrier(1'b0, random_segment());
      end
    end
  endtask

  function automatic void random_tmcc(ref bit [7:0] packet [$]);
    bit [25:0] map;
    for (int segment = 0; segment < 13; segment++) begin
      map[2*segment +: 2] = ($urandom_range(0, 7) == 0) ? 2'd3 : 2'($urandom_range(0, 2));
    end
    packet = '{8'h17, map[7:0], map[15:8], map[23:16], {6'($urandom()), map[25:24]},
               8'($urandom()), 8'($urandom()), 8'($urandom())};
  endfunction

  bit full_rate = 1'b0;

  task automatic build_stimulus(int frames);
    for (int frame = 0; frame < frames; frame++) begin
      bit [7:0] packet [$];
      int kind;
      kind = full_rate ? 9 : $urandom_range(0, 9);
      case (kind)
        0, 1, 2: random_tmcc(packet);
        3: packet = '{8'h21, 8'($urandom())};
        4: packet = '{8'h16, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
        5: packet = '{8'h31, 8'h00};
        6: packet = '{8'h43, 8'h12, 8'h56, 8'hf0};
        7: packet = '{8'h90};
        default: packet.delete();
      endcase
      if (packet.size() != 0) begin
        add_packet(packet, $urandom_range(0, 1));
      end
      // Carriers between the packet and the sof fill the demapper, so the
      // swap has to wait for it to empty.
      if ($urandom_range(0, 1)) begin
        repeat ($urandom_range(1, 8)) add_carrier(1'b0, $urandom_range(0, 12));
      end
      add_carrier(1'b1, ($urandom_range(0, 7) == 0) ? 14 : random_segment());
      repeat ($urandom_range(3, 30)) add_carrier(($urandom_range(0, 40) == 0), random_segment());
    end
  endtask

  // SOURCE
  int      accepted = 0;
  int      cycle = 0;
  int      valid_percent = 80;
  bit      in_swaps = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic drive_beats();
    int next = 0;
    while (next < beats.size()) begin
      @(posedge clk);
      if (in_valid && in_ready) begin
        next++;
        accepted++;
      end
      #1;
      if (next < beats.size() && $urandom_range(0, 99) < valid_percent) begin
        in_valid = 1'b1;
        in_cfg   = beats[next].cfg;
        in_i     = beats[next].cfg ? {2'b00, beats[next].data} : 10'(beats[next].i);
        in_q     = 10'(beats[next].q);
        in_csi   = 6'(beats[next].csi);
        in_seg   = 4'(beats[next].seg);
        in_sof   = beats[next].sof;
        in_swaps = beats[next].swaps;
      end else begin
        in_valid = 1'b0;
        in_i     = 10'($urandom());
        in_cfg   = 1'($urandom());
      end
    end
    #1;
    in_valid = 1'b0;
  endtask

  // BARRIER CHECK
  // From the edge after the one that accepts a packet's last byte, in_ready
  // must be low until the DUT has seen par_done, and high two edges later.
  bit source_open = 1'b0;
  int source_left = 0;
  int packets_seen = 0;
  bit barrier_expected = 1'b0;
  bit done_d1 = 1'b0;
  bit done_d2 = 1'b0;
  bit quiesce_d1 = 1'b0;
  int barriers_checked = 0;

  // The edge that accepts a sof with a set pending is the last one with
  // in_ready high until the DUT has seen its swap pulse.
  bit swap_barrier = 1'b0;
  int swap_barriers = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (swap_barrier && in_ready) begin
        $display("FAIL: in_ready high before the swap at cycle %0d", cycle);
        failures++;
      end
      if (swap_barrier && swap) begin
        swap_barrier = 1'b0;
        swap_barriers++;
      end
      if (in_valid && in_ready && in_swaps) begin
        swap_barrier = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    done_d1    <= par_done;
    done_d2    <= done_d1;
    quiesce_d1 <= quiesce;
    if (rst_n) begin
      if (barrier_expected) begin
        if (done_d2) begin
          if (!in_ready && !quiesce_d1 && !quiesce) begin
            $display("FAIL: in_ready not released two edges after par_done at cycle %0d", cycle);
            failures++;
          end
          barrier_expected = 1'b0;
          barriers_checked++;
        end else if (in_ready) begin
          $display("FAIL: in_ready high inside the barrier at cycle %0d", cycle);
          failures++;
        end
      end
      if (in_valid && in_ready && in_cfg) begin
        bit last;
        if (!source_open) begin
          last = (in_i[3:0] == 0);
          source_open = !last;
          source_left = in_i[3:0];
        end else begin
          source_left--;
          last = (source_left == 0);
          source_open = !last;
        end
        if (last) begin
          barrier_expected = 1'b1;
          packets_seen++;
        end
      end
    end
  end

  // TOP EMULATION
  typedef enum {LINK_IDLE, LINK_GRANT, LINK_PAYLOAD, LINK_ANSWER, LINK_SEND, LINK_DONE} link_state_t;
  link_state_t link_state = LINK_IDLE;
  bit [7:0] link_bytes [$];
  int       link_left = 0;
  int       link_delay = 0;
  int       send_index = 0;
  bit       ready_d1 = 1'b0;
  bit       ready_d2 = 1'b0;

  function automatic bit has_message();
    return (link_bytes[0][7:4] == 1 && link_bytes[0][3:0] == 7)
        || (link_bytes[0][7:4] == 2 && link_bytes[0][3:0] == 1);
  endfunction

  always @(posedge clk) begin
    bit header;
    bit last;
    header = 1'b0;
    last   = 1'b0;
    ready_d1 <= cfg_ready;
    ready_d2 <= ready_d1;
    if (cfg_valid) begin
      if (link_state == LINK_IDLE) begin
        header = 1'b1;
        link_bytes.delete();
        link_left = cfg_data[3:0];
        last = (link_left == 0);
      end else if (link_state == LINK_PAYLOAD) begin
        if (!ready_d2) begin
          $display("FAIL: payload byte sent without cfg_ready at cycle %0d", cycle);
          failures++;
        end
        link_left--;
        last = (link_left == 0);
      end else begin
        $display("FAIL: configuration byte outside a packet at cycle %0d", cycle);
        failures++;
      end
      link_bytes.push_back(cfg_data);
      if (cfg_last != last) begin
        $display("FAIL: cfg_last wrong at cycle %0d", cycle);
        failures++;
      end
      if (quiesce_d1) begin
        $display("FAIL: configuration byte sent during quiesce at cycle %0d", cycle);
        failures++;
      end
    end
    par_valid <= 1'b0;
    par_done  <= 1'b0;
    case (link_state)
      LINK_IDLE: begin
        if (header) begin
          link_delay = $urandom_range(0, 4);
          link_state <= last ? LINK_ANSWER : LINK_GRANT;
        end
      end
      LINK_GRANT: begin
        if (link_delay == 0) begin
          cfg_ready  <= 1'b1;
          link_state <= LINK_PAYLOAD;
        end else begin
          link_delay--;
        end
      end
      LINK_PAYLOAD: begin
        if (last) begin
          cfg_ready  <= 1'b0;
          link_delay = $urandom_range(0, 5);
          link_state <= LINK_ANSWER;
        end
      end
      LINK_ANSWER: begin
        if (link_delay == 0) begin
          send_index = 0;
          link_state <= has_message() ? LINK_SEND : LINK_DONE;
        end else begin
          link_delay--;
        end
      end
      LINK_SEND: begin
        par_valid <= 1'b1;
        par_data  <= link_bytes[send_index];
        par_last  <= (send_index == link_bytes.size() - 1);
        send_index++;
        if (send_index == link_bytes.size()) begin
          link_state <= LINK_DONE;
        end
      end
      LINK_DONE: begin
        par_done   <= 1'b1;
        link_state <= LINK_IDLE;
      end
      default: ;
    endcase
  end

  // STORE EMULATION
  int  received = 0;
  int  swaps = 0;
  int  ready_percent = 75;
  int  drain_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dm_valid && dm_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL: unexpected carrier at cycle %0d", cycle);
          failures++;
        end else begin
          expect_t entry;
          entry = expected.pop_front();
          if (dm_layer != entry.layer || dm_soft != entry.bits || dm_sof != entry.sof) begin
            $display("FAIL: carrier %0d layer %0d soft %h sof %0d, expected layer %0d soft %h sof %0d",
                     received, dm_layer, dm_soft, dm_sof, entry.layer, entry.bits, entry.sof);
            failures++;
          end
        end
        received++;
      end
      if (flush && dm_valid) begin
        $display("FAIL: demapper output while flush is high at cycle %0d", cycle);
        failures++;
      end
      if (swap && !(flush && drained)) begin
        $display("FAIL: swap without flush and drained at cycle %0d", cycle);
        failures++;
      end
      if (swap) begin
        swaps++;
      end
    end
  end

  // Checks the set that the swap put in place, one cycle after the pulse.
  always @(posedge clk) begin
    if (rst_n && swap) begin
      set_t set;
      @(negedge clk);
      if (swap_sets.size() == 0) begin
        $display("FAIL: swap with no pending set");
        failures++;
      end else begin
        set = swap_sets.pop_front();
        if (mod_a != set.modulation[0] || mod_b != set.modulation[1] || mod_c != set.modulation[2]
            || rate_a != set.rate[0] || rate_b != set.rate[1] || rate_c != set.rate[2]
            || nseg_a != count_layer(set.map, 0) || nseg_b != count_layer(set.map, 1)
            || nseg_c != count_layer(set.map, 2)) begin
          $display("FAIL: set after swap: mod %0d %0d %0d rate %0d %0d %0d nseg %0d %0d %0d",
                   mod_a, mod_b, mod_c, rate_a, rate_b, rate_c, nseg_a, nseg_b, nseg_c);
          failures++;
        end
      end
    end
  end

  always @(posedge clk) begin
    #1;
    dm_ready = ($urandom_range(0, 99) < ready_percent);
    if (flush) begin
      if (drain_wait == 0) begin
        drained = 1'b1;
      end else begin
        drain_wait--;
      end
    end else begin
      drained = 1'b0;
      drain_wait = $urandom_range(0, 6);
    end
  end

  // QUIESCE
  // While quiesce is high in_ready must fall within one edge and no byte may leave.
  int quiesce_age = 0;

  always @(posedge clk) begin
    quiesce_age <= quiesce ? quiesce_age + 1 : 0;
    if (quiesce && quiesce_age >= 1 && in_ready) begin
      $display("FAIL: in_ready high during quiesce at cycle %0d", cycle);
      failures++;
    end
  end

  task automatic toggle_quiesce();
    forever begin
      repeat ($urandom_range(100, 300)) @(posedge clk);
      if (full_rate) continue;
      #1 quiesce = 1'b1;
      repeat ($urandom_range(2, 12)) @(posedge clk);
      #1 quiesce = 1'b0;
    end
  endtask

  // THROUGHPUT
  // With every carrier offered and dm_ready high, in_ready must not fall.
  int  ready_low = 0;
  bit  sending = 1'b0;

  always @(posedge clk) begin
    if (full_rate && sending && rst_n && cycle > 8 && !in_ready) begin
      ready_low++;
    end
  end

  // ERROR FLAG
  bit err_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (err_seen && !err) begin
        $display("FAIL: err fell");
        failures++;
      end
      err_seen = err_seen | err;
    end
  end

  // RESET CHECK
  always @(posedge clk) begin
    if (!rst_n && (in_ready || cfg_valid || dm_valid || flush || swap)) begin
      $display("FAIL: port active in reset");
      failures++;
    end
  end

  // MAIN
  initial begin
    int frames;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 400;
    full_rate = $test$plusargs("full_rate");
    if (full_rate) begin
      valid_percent = 100;
      ready_percent = 100;
    end
    void'($urandom(seed));
    ref_current = default_set();
    ref_pending = default_set();
    ref_pending_valid = 1'b0;
    ref_scale = 128;
    ref_marks = 3'b000;
    ref_open = 1'b0;
    ref_discards = 0;
    build_stimulus(frames);
    foreach (beats[index]) reference_beat(index);
    $display("stimulus: %0d beats, %0d carriers expected, %0d discards, %0d swaps expected",
             beats.size(), expected.size(), ref_discards, swap_sets.size());

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    fork
      toggle_quiesce();
    join_none
    sending = 1'b1;
    drive_beats();
    sending = 1'b0;
    repeat (200) @(posedge clk);
    if (full_rate) begin
      $display("full rate: %0d beats, in_ready low in %0d cycles", beats.size(), ready_low);
      if (ready_low != 0) failures++;
    end

    if (expected.size() != 0) begin
      $display("FAIL: %0d carriers never arrived", expected.size());
      failures++;
    end
    if (swap_sets.size() != 0) begin
      $display("FAIL: %0d swaps missing", swap_sets.size());
      failures++;
    end
    if (err != (ref_discards != 0)) begin
      $display("FAIL: err %0d with %0d discards", err, ref_discards);
      failures++;
    end
    $display("received %0d carriers, %0d swaps, %0d packets, %0d packet barriers and %0d swap barriers checked",
             received, swaps, packets_seen, barriers_checked, swap_barriers);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
