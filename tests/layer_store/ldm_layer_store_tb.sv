// Unit testbench of ldm_layer_store against a behavioural deinterleaver and depuncturer.
`timescale 1ns / 1ps

module ldm_layer_store_tb;

  localparam real PERIOD_NS   = 8.695;
  localparam int  SKID        = ldm_pkg::SKID_DEPTH;
  localparam int  MAX_CARRIER = 1 << 17;
  localparam int  SYMBOL      = 4992;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        dm_valid;
  logic        dm_ready;
  logic [1:0]  dm_layer;
  logic [23:0] dm_soft;
  logic        dm_sof;
  logic [2:0][1:0] mods;
  logic [2:0][2:0] rates;
  logic [2:0][3:0] nsegs;
  logic        flush;
  logic        flush_next;
  logic        drained;
  logic        swap;
  logic        quiesce;
  logic        quiesce_next;
  logic [2:0][7:0] out_data;
  logic [2:0][1:0] out_erase;
  logic [2:0]  out_sof;
  logic [2:0]  out_valid;
  logic [2:0]  out_credit;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ldm_layer_store dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_layer     (dm_layer),
    .dm_soft      (dm_soft),
    .dm_sof       (dm_sof),
    .mod_a        (mods[0]),
    .mod_b        (mods[1]),
    .mod_c        (mods[2]),
    .rate_a       (rates[0]),
    .rate_b       (rates[1]),
    .rate_c       (rates[2]),
    .nseg_a       (nsegs[0]),
    .nseg_b       (nsegs[1]),
    .nseg_c       (nsegs[2]),
    .flush        (flush),
    .flush_next   (flush_next),
    .drained      (drained),
    .swap         (swap),
    .quiesce      (quiesce),
    .quiesce_next (quiesce_next),
    .out_a_data   (out_data[0]),
    .out_a_erase  (out_erase[0]),
    .out_a_sof    (out_sof[0]),
    .out_a_valid  (out_valid[0]),
    .out_a_credit (out_credit[0]),
    .out_b_data   (out_data[1]),
    .out_b_erase  (out_erase[1]),
    .out_b_sof    (out_sof[1]),
    .out_b_valid  (out_valid[1]),
    .out_b_credit (out_credit[1]),
    .out_c_data   (out_data[2]),
    .out_c_erase  (out_erase[2]),
    .out_c_sof    (out_sof[2]),
    .out_c_valid  (out_valid[2]),
    .out_c_credit (out_credit[2])
  );

  // GEOMETRY AND PATTERNS OF THE INTERFACE SPECIFICATION
  function automatic int lanes_of(int modulation);
    return (modulation == 0) ? 2 : (modulation == 1) ? 4 : 6;
  endfunction

  function automatic int delay_of(int modulation, int lane);
    if (modulation == 0) begin
      return (lane == 0) ? 120 : 0;
    end
    if (modulation == 1) begin
      return 120 - 40 * lane;
    end
    return 120 - 24 * lane;
  endfunction

  function automatic int period_of(int rate);
    case (rate)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 5;
      default: return 7;
    endcase
  endfunction

  // 3 = (X, Y), 1 = (E, Y), 2 = (X, E)
  function automatic int kind_of(int rate, int phase);
    case (rate)
      0:       return 3;
      1:       return (phase == 0) ? 3 : 1;
      2:       return (phase == 0) ? 3 : (phase == 1) ? 1 : 2;
      3:       return (phase == 0) ? 3 : (phase % 2 == 1) ? 1 : 2;
      default: return (phase == 0) ? 3 : (phase == 4 || phase == 6) ? 2 : 1;
    endcase
  endfunction

  // REFERENCE MODEL
  logic [3:0] received [3][MAX_CARRIER][6];
  bit         marked   [3][MAX_CARRIER];
  int         count    [3];        // carriers received since the swap
  int         out_j    [3];        // reference read position
  int         out_k    [3];
  int         out_phase[3];
  int         pairs    [3];
  bit         flush_seen;
  int         errors;
  longint     cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic void model_reset();
    for (int layer = 0; layer < 3; layer++) begin
      count[layer]     = 0;
      out_j[layer]     = 0;
      out_k[layer]     = 0;
      out_phase[layer] = 0;
    end
    flush_seen = 1'b0;
  endfunction

  function automatic void soft_bit(int layer, int j, int lane, output bit exists, output bit present, output logic [3:0] value);
    int index;
    index   = j + delay_of(mods[layer], lane);
    exists  = j < count[layer];
    present = index < count[layer];
    value   = present ? received[layer][index][lane] : 4'd0;
  endfunction

  // Next pair of the reference stream; complete is set when every soft bit
  // that the pair needs has arrived.
  function automatic void next_pair(int layer, output bit exists, output bit complete, output logic [7:0] data, output logic [1:0] erase, output bit sof, output int used);
    int   lanes;
    int   kind;
    int   j2;
    int   k2;
    bit   e1;
    bit   p1;
    bit   e2;
    bit   p2;
    logic [3:0] v1;
    logic [3:0] v2;
    lanes = lanes_of(mods[layer]);
    kind  = kind_of(rates[layer], out_phase[layer]);
    soft_bit(layer, out_j[layer], out_k[layer], e1, p1, v1);
    if (out_k[layer] + 1 < lanes) begin
      j2 = out_j[layer];
      k2 = out_k[layer] + 1;
    end else begin
      j2 = out_j[layer] + 1;
      k2 = 0;
    end
    soft_bit(layer, j2, k2, e2, p2, v2);
    exists = e1;
    used   = 1;
    sof    = (out_k[layer] == 0) && e1 && marked[layer][out_j[layer]];
    if (kind == 3) begin
      complete = p1 && p2;
      data     = {p2 ? v2 : 4'd0, p1 ? v1 : 4'd0};
      erase    = {!p2, !p1};
      if (e2) begin
        used = 2;
        if (k2 == 0 && marked[layer][j2]) begin
          sof = 1'b1;
        end
      end
    end else if (kind == 1) begin
      complete = p1;
      data     = {p1 ? v1 : 4'd0, 4'd0};
      erase    = {!p1, 1'b1};
    end else begin
      complete = p1;
      data     = {4'd0, p1 ? v1 : 4'd0};
      erase    = {1'b1, !p1};
    end
  endfunction

  function automatic void advance(int layer, int used);
    out_k[layer] = out_k[layer] + used;
    if (out_k[layer] >= lanes_of(mods[layer])) begin
      out_k[layer] = out_k[layer] - lanes_of(mods[layer]);
      out_j[layer] = out_j[layer] + 1;
    end
    out_phase[layer] = (out_phase[layer] + 1) % period_of(rates[layer]);
    pairs[layer]++;
  endfunction

  function automatic bit stream_done(int layer);
    return (out_j[layer] >= count[layer]) && (out_k[layer] == 0);
  endfunction

  function automatic int held_values();
    int total;
    total = 0;
    for (int layer = 0; layer < 3; layer++) begin
      for (int lane = 0; lane < lanes_of(mods[layer]); lane++) begin
        int left;
        left = count[layer] - delay_of(mods[layer], lane) - out_j[layer] - ((lane < out_k[layer]) ? 1 : 0);
        if (left > 0) begin
          total += left;
        end
      end
    end
    return total;
  endfunction

  // SOURCE QUEUE
  typedef struct packed {
    logic [1:0]  layer;
    logic [23:0] values;
    logic        sof;
  } carrier_t;

  carrier_t source [$];
  int       drain_limit;         // cycles that a flush may take
  int       idle_percent;        // chance of an empty input cycle
  int       ready_percent;       // chance that a skid FIFO pops in a cycle
  bit       measure;
  longint   stall_cycles;
  int       accepted;            // carriers accepted in the measured window
  int       first_stall;         // carriers accepted before its first stall
  int       peak_held;
  int       peak_backlog [3];    // carriers of a layer taken and not yet emitted
  bit       quiesce_random;

  // MARK QUEUE ACTIVITY
  int queued_marks;
  int queue_full_cycles;

  always @(posedge clk) begin
    if (dut.g_depuncture[0].u_depuncture.sof_push || dut.g_depuncture[1].u_depuncture.sof_push || dut.g_depuncture[2].u_depuncture.sof_push) begin
      queued_marks++;
    end
    if (|dut.sof_full) begin
      queue_full_cycles++;
    end
  end

  // EARLY CROSSINGS
  // A lane other than lane 0 has crossed into its padded word before the
  // word was stored, while the next crosser of its layer could take the
  // landing word, which must then wait for the lane. The swap test counts
  // these cases to show that it reaches them.
  int          early_crossings;
  logic [17:0] early_before = '0;

  always @(posedge clk) begin
    for (int g = 0; g < 18; g++) begin
      int   layer;
      int   crosser;
      logic early;
      layer   = g / 6;
      crosser = 6 * layer + int'(dut.u_scheduler.next_cross[layer]);
      early   = flush && g % 6 != 0 && !dut.u_scheduler.current_valid[g] && dut.u_scheduler.ring_empty[g] && dut.u_scheduler.dirty[g]
                && !dut.u_scheduler.land_busy[layer] && dut.u_scheduler.current_valid[crosser] && !dut.u_scheduler.ring_empty[crosser];
      if (early && !early_before[g]) begin
        early_crossings++;
      end
      early_before[g] <= early;
    end
  end

  // SKID FIFO MODEL
  int fifo_fill [3];
  int fifo_peak [3];

  // CYCLE PROCESS
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // Skid FIFO pops and credits: a pair written at this edge can be
      // popped from the next one, and the credit pulse is registered.
      for (int layer = 0; layer < 3; layer++) begin
        out_credit[layer] <= 1'b0;
        if (fifo_fill[layer] > 0 && $urandom_range(99) < ready_percent) begin
          fifo_fill[layer]--;
          out_credit[layer] <= 1'b1;
        end
      end

      // Outputs of the store
      for (int layer = 0; layer < 3; layer++) begin
        if (out_valid[layer]) begin
          bit         exists;
          bit         complete;
          logic [7:0] data;
          logic [1:0] erase;
          bit         sof;
          int         used;
          if (fifo_fill[layer] >= SKID) begin
            fail($sformatf("layer %0d launched without credit", layer));
          end
          if (fifo_fill[layer] + 1 > fifo_peak[layer]) begin
            fifo_peak[layer] = fifo_fill[layer] + 1;
          end
          fifo_fill[layer]++;
          next_pair(layer, exists, complete, data, erase, sof, used);
          if (!exists) begin
            fail($sformatf("layer %0d pair beyond the stream end", layer));
          end else begin
            if (!complete && !flush_seen) begin
              fail($sformatf("layer %0d pair %0d emitted before its soft bits were complete", layer, pairs[layer]));
            end
            if (out_data[layer] !== data || out_erase[layer] !== erase || out_sof[layer] !== sof) begin
              fail($sformatf("layer %0d pair %0d (carrier %0d lane %0d): got %h/%b/%b, expected %h/%b/%b", layer, pairs[layer], out_j[layer], out_k[layer], out_data[layer], out_erase[layer], out_sof[layer], data, erase, sof));
            end
            advance(layer, used);
          end
        end
      end

      if (quiesce_q && (|out_valid)) begin
        fail("launch during quiesce");
      end

      // Drained must mean that every reference stream has ended
      if (drained && flush) begin
        for (int layer = 0; layer < 3; layer++) begin
          if (!stream_done(layer)) begin
            fail($sformatf("drained with layer %0d at carrier %0d of %0d", layer, out_j[layer], count[layer]));
          end
        end
      end

      // Carrier input
      if (dm_valid && dm_ready) begin
        int layer;
        layer = dm_layer;
        if (quiesce) begin
          fail("carrier accepted during quiesce");
        end
        for (int lane = 0; lane < 6; lane++) begin
          received[layer][count[layer]][lane] = dm_soft[4 * lane +: 4];
        end
        marked[layer][count[layer]] = dm_sof;
        count[layer]++;
        void'(source.pop_front());
      end
      if (measure && dm_valid && !dm_ready) begin
        if (stall_cycles == 0) begin
          first_stall = accepted;
        end
        stall_cycles++;
      end
      if (measure && dm_valid && dm_ready) begin
        accepted++;
      end
      if (measure) begin
        int held;
        held = held_values();
        if (held > peak_held) begin
          peak_held = held;
        end
        for (int layer = 0; layer < 3; layer++) begin
          if (count[layer] - out_j[layer] > peak_backlog[layer]) begin
            peak_backlog[layer] = count[layer] - out_j[layer];
          end
        end
      end

      if (source.size() > 0 && !(dm_valid && !dm_ready) && $urandom_range(99) < idle_percent) begin
        dm_valid <= 1'b0;
      end else if (source.size() > 0) begin
        dm_valid <= 1'b1;
        dm_layer <= source[0].layer;
        dm_soft  <= source[0].values;
        dm_sof   <= source[0].sof;
      end else begin
        dm_valid <= 1'b0;
      end

      if (quiesce_random) begin
        if (quiesce_next) begin
          quiesce_next <= $urandom_range(99) < 90;
        end else begin
          quiesce_next <= $urandom_range(999) < 5;
        end
      end
    end
  end

  // The store takes flush and quiesce with their next values, as from the
  // sorter and the quiesce port register.
  always @(posedge clk) begin
    flush   <= flush_next;
    quiesce <= quiesce_next;
  end

  logic quiesce_q;
  always @(posedge clk) begin
    quiesce_q <= quiesce;
  end

  // STIMULUS HELPERS
  logic [1:0] segment_layer [13];

  function automatic logic [23:0] random_soft(int modulation);
    logic [23:0] values;
    values = '0;
    for (int lane = 0; lane < lanes_of(modulation); lane++) begin
      values[4 * lane +: 4] = 4'($urandom_range(14)) - 4'd7;
    end
    return values;
  endfunction

  // One symbol in segment order. With sof set, the first carrier of each
  // layer in the symbol is marked.
  function automatic void queue_symbol(bit sof);
    bit first [3];
    first = '{1'b1, 1'b1, 1'b1};
    for (int segment = 0; segment < 13; segment++) begin
      if (segment_layer[segment] != 2'd3) begin
        for (int carrier = 0; carrier < 384; carrier++) begin
          carrier_t item;
          item.layer = segment_layer[segment];
          item.values  = random_soft(mods[item.layer]);
          item.sof   = sof && first[item.layer];
          first[item.layer] = 1'b0;
          source.push_back(item);
        end
      end
    end
  endfunction

  function automatic void queue_random(int layer, int carriers, int sof_percent);
    for (int carrier = 0; carrier < carriers; carrier++) begin
      carrier_t item;
      item.layer = 2'(layer);
      item.values  = random_soft(mods[layer]);
      item.sof   = $urandom_range(999) < sof_percent;
      source.push_back(item);
    end
  endfunction

  task automatic wait_source();
    int stuck;
    stuck = 0;
    while ((source.size() > 0 || dm_valid) && stuck < 100000) begin
      @(posedge clk);
      stuck = (dm_valid && !dm_ready && out_valid == 3'd0) ? stuck + 1 : 0;
    end
    if (stuck != 0) begin
      fail($sformatf("input stalled for good with %0d carriers left", source.size()));
      for (int layer = 0; layer < 3; layer++) begin
        int pending;
        pending = 0;
        for (int index = out_j[layer]; index < count[layer]; index++) begin
          pending += marked[layer][index] ? 1 : 0;
        end
        $display("  layer %0d: mod %0d rate %0d nseg %0d, received %0d, read at carrier %0d lane %0d, %0d marks pending", layer, mods[layer], rates[layer], nsegs[layer], count[layer], out_j[layer], out_k[layer], pending);
      end
      $display("  sof_full %b complete_full %b busy %b", dut.sof_full, dut.u_scheduler.complete_full, dut.busy);
      $display("  current_valid %b ring_empty %b ring_full %b", dut.u_scheduler.current_valid, dut.u_scheduler.ring_empty, dut.u_scheduler.ring_full);
      $display("  land_busy %b request %b lane_ready %b", dut.u_scheduler.land_busy, dut.u_scheduler.request, dut.lane_ready);
      source.delete();
    end
  endtask

  // Waits until no complete pair is left in the store, then checks it.
  task automatic settle(int limit);
    int quiet;
    quiet = 0;
    for (int wait_cycle = 0; wait_cycle < limit && quiet < 64; wait_cycle++) begin
      @(posedge clk);
      if (|out_valid || quiesce || dut.u_scheduler.bank_go != 3'd0 || fifo_fill[0] != 0 || fifo_fill[1] != 0 || fifo_fill[2] != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    for (int layer = 0; layer < 3; layer++) begin
      bit         exists;
      bit         complete;
      logic [7:0] data;
      logic [1:0] erase;
      bit         sof;
      int         used;
      if (nsegs[layer] != 0) begin
        next_pair(layer, exists, complete, data, erase, sof, used);
        if (exists && complete) begin
          fail($sformatf("layer %0d left complete pair %0d behind (carrier %0d of %0d)", layer, pairs[layer], out_j[layer], count[layer]));
        end
      end
    end
  endtask

  // Sorter side of a parameter-set swap: flush until drained, swap with
  // flush still high, then the new set from the next cycle. Tasks drive on
  // the falling edge, so that every change is stable at the rising edge.
  task automatic change_set(logic [1:0] new_map [13], logic [2:0][1:0] new_mods, logic [2:0][2:0] new_rates);
    int wait_cycles;
    wait_source();
    @(negedge clk);
    flush_next = 1'b1;
    flush_seen = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!drained && wait_cycles < drain_limit);
    if (!drained) begin
      fail($sformatf("no drained %0d cycles after flush", wait_cycles));
      for (int layer = 0; layer < 3; layer++) begin
        $display("  layer %0d: mod %0d rate %0d nseg %0d, received %0d, read at carrier %0d lane %0d", layer, mods[layer], rates[layer], nsegs[layer], count[layer], out_j[layer], out_k[layer]);
      end
      $display("  current_valid %b ring_empty %b dirty %b", dut.u_scheduler.current_valid, dut.u_scheduler.ring_empty, dut.u_scheduler.dirty);
      $display("  land_busy %b next_cross %h lane_ready %b", dut.u_scheduler.land_busy, dut.u_scheduler.next_cross, dut.lane_ready);
    end
    for (int layer = 0; layer < 3; layer++) begin
      if (!stream_done(layer)) begin
        fail($sformatf("swap with layer %0d at carrier %0d of %0d", layer, out_j[layer], count[layer]));
      end
    end
    swap       = 1'b1;
    flush_next = 1'b0;
    @(negedge clk);
    swap = 1'b0;
    segment_layer = new_map;
    for (int layer = 0; layer < 3; layer++) begin
      int used;
      used = 0;
      for (int segment = 0; segment < 13; segment++) begin
        if (new_map[segment] == 2'(layer)) begin
          used++;
        end
      end
      nsegs[layer] = 4'(used);
      mods[layer]  = new_mods[layer];
      rates[layer] = new_rates[layer];
    end
    model_reset();
    @(negedge clk);
  endtask

  function automatic void map_single(int layer, int segments, output logic [1:0] map [13]);
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = (segment < segments) ? 2'(layer) : 2'd3;
    end
  endfunction

  // TESTS
  task automatic test_modes();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    for (int modulation = 0; modulation < 3; modulation++) begin
      for (int rate = 0; rate < 5; rate++) begin
        int layer;
        layer = $urandom_range(2);
        for (int segment = 0; segment < 13; segment++) begin
          map[segment] = 2'($urandom_range(3));
        end
        map[$urandom_range(12)] = 2'(layer);
        for (int other = 0; other < 3; other++) begin
          new_mods[other]  = 2'($urandom_range(2));
          new_rates[other] = 3'($urandom_range(4));
        end
        new_mods[layer]  = 2'(modulation);
        new_rates[layer] = 3'(rate);
        change_set(map, new_mods, new_rates);
        idle_percent  = 20;
        ready_percent = 70;
        for (int burst = 0; burst < 3; burst++) begin
          for (int other = 0; other < 3; other++) begin
            if (nsegs[other] != 0) begin
              queue_random(other, $urandom_range(100, 700), 2);
            end
          end
          wait_source();
          settle(20000);
        end
        $display("modes: layer %0d modulation %0d rate %0d, pairs %0d/%0d/%0d", layer, modulation, rate, pairs[0], pairs[1], pairs[2]);
      end
    end
  endtask

  // Two symbols of one set: the first fills the deinterleave tail, the
  // second enters at one carrier per cycle and must not stall.
  task automatic run_symbols(string name, bit must_not_stall, int symbols);
    idle_percent  = 0;
    ready_percent = 100;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      int used;
      used = 0;
      for (int segment = 0; segment < 13; segment++) begin
        used += (segment_layer[segment] != 2'd3) ? 1 : 0;
      end
      queue_symbol(1'b1);
      stall_cycles = 0;
      peak_held    = 0;
      peak_backlog = '{0, 0, 0};
      measure      = 1'b1;
      wait_source();
      measure = 1'b0;
      $display("%s symbol %0d: %0d carriers, stall cycles %0d, peak values held %0d, peak backlog %0d/%0d/%0d carriers", name, symbol, 384 * used, stall_cycles, peak_held, peak_backlog[0], peak_backlog[1], peak_backlog[2]);
      if (symbol == symbols - 1 || symbols == 1) begin
        $display("FIGURE %s_stall_cycles %0d", name, stall_cycles);
        $display("FIGURE %s_peak_values %0d", name, peak_held);
      end
      if (must_not_stall && stall_cycles != 0) begin
        fail($sformatf("%s symbol %0d stalled %0d cycles", name, symbol, stall_cycles));
      end
      settle(400000);
    end
  endtask

  task automatic test_single();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    int              sizes [3];
    sizes = '{13, 7, 1};
    for (int size = 0; size < 3; size++) begin
      for (int modulation = 0; modulation < 3; modulation++) begin
        for (int rate = 0; rate < 5; rate++) begin
          int layer;
          layer = $urandom_range(2);
          map_single(layer, sizes[size], map);
          new_mods  = '0;
          new_rates = '0;
          new_mods[layer]  = 2'(modulation);
          new_rates[layer] = 3'(rate);
          change_set(map, new_mods, new_rates);
          run_symbols($sformatf("single_%0dseg_m%0d_r%0d", sizes[size], modulation, rate), 1'b1, 2);
        end
      end
    end
  endtask

  task automatic test_extreme();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    for (int layer = 0; layer < 3; layer++) begin
      map_single(layer, 13, map);
      new_mods  = '0;
      new_rates = '0;
      new_mods[layer]  = 2'd2;
      new_rates[layer] = 3'd4;
      change_set(map, new_mods, new_rates);
      run_symbols($sformatf("extreme_layer%0d", layer), 1'b1, 3);
    end

    // Margin: the symbol runs on into the next one without a drain gap, and
    // the carriers taken before the first stall are counted. The symbols are
    // also shifted against the word boundaries by a few carriers ahead of
    // the first one.
    for (int shift = 0; shift < 16; shift += 5) begin
      change_set(map, new_mods, new_rates);
      queue_random(2, shift, 0);
      queue_symbol(1'b1);
      wait_source();
      settle(400000);
      queue_symbol(1'b1);
      queue_symbol(1'b0);
      stall_cycles = 0;
      accepted     = 0;
      measure      = 1'b1;
      wait_source();
      measure = 1'b0;
      $display("extreme margin, shift %0d: first stall after %0d carriers, %0d beyond the symbol", shift, first_stall, first_stall - SYMBOL);
      if (shift == 0) begin
        $display("FIGURE extreme_margin_carriers %0d", first_stall - SYMBOL);
      end
      if (first_stall < SYMBOL) begin
        fail($sformatf("extreme symbol stalled after %0d carriers with shift %0d", first_stall, shift));
      end
      settle(400000);
    end
  endtask

  task automatic test_workload();
    run_symbols("workload", 1'b1, 3);
  endtask

  task automatic test_known();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = (segment == 0) ? 2'd0 : (segment <= 6) ? 2'd1 : 2'd2;
    end
    new_mods  = '{2'd2, 2'd2, 2'd2};
    new_rates = '{3'd4, 3'd4, 3'd4};
    change_set(map, new_mods, new_rates);
    run_symbols("known", 1'b1, 3);
  endtask

  // Two layers at 64QAM 7/8: A segment 0, B segments 1 to 12
  task automatic test_two_layer();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = (segment == 0) ? 2'd0 : 2'd1;
    end
    new_mods  = '{2'd2, 2'd2, 2'd2};
    new_rates = '{3'd4, 3'd4, 3'd4};
    change_set(map, new_mods, new_rates);
    run_symbols("two_layer", 1'b1, 3);
  endtask

  // Any set from +map=, +mods= and +rates=: thirteen layer codes (3 unused),
  // then a digit per layer, as in +map=0111111111111 +mods=210 +rates=420.
  task automatic test_set();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    string           text;
    if (!$value$plusargs("map=%s", text) || text.len() != 13) begin
      fail("+map= needs thirteen layer codes");
      return;
    end
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = 2'(text[segment] - "0");
    end
    if (!$value$plusargs("mods=%s", text) || text.len() != 3) begin
      fail("+mods= needs three modulation codes");
      return;
    end
    for (int layer = 0; layer < 3; layer++) begin
      new_mods[layer] = 2'(text[layer] - "0");
    end
    if (!$value$plusargs("rates=%s", text) || text.len() != 3) begin
      fail("+rates= needs three rate codes");
      return;
    end
    for (int layer = 0; layer < 3; layer++) begin
      new_rates[layer] = 3'(text[layer] - "0");
    end
    change_set(map, new_mods, new_rates);
    run_symbols("set", 1'b1, 3);
  endtask

  // Layer A in segment 0 at 64QAM 7/8 beside B at 16QAM 3/4: A peaks at a
  // backlog of 431 carriers against room for 504.
  task automatic test_ring();
    logic [1:0] map [13];
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = (segment == 0) ? 2'd0 : 2'd1;
    end
    change_set(map, {2'd0, 2'd1, 2'd2}, {3'd0, 3'd2, 3'd4});
    run_symbols("ring", 1'b1, 3);
  endtask

  // One round of the swap test: a new set with segment 0 in the layer and
  // the other segments in the other two layers at random, then the layer's
  // carriers with those of the other layers mixed in at random. The next
  // change of set flushes them. With mirror set, the other layers take the
  // layer's modulation and carrier count, so that their lanes complete their
  // padded words in the same cycles and are stored first.
  task automatic swap_round(int layer, int modulation, int rate, int carriers, bit mirror);
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    int              left [3];
    map[0] = 2'(layer);
    for (int segment = 1; segment < 13; segment++) begin
      map[segment] = 2'((layer + 1 + $urandom_range(1)) % 3);
    end
    for (int other = 0; other < 3; other++) begin
      new_mods[other]  = mirror ? 2'(modulation) : 2'($urandom_range(2));
      new_rates[other] = 3'($urandom_range(4));
    end
    new_mods[layer]  = 2'(modulation);
    new_rates[layer] = 3'(rate);
    change_set(map, new_mods, new_rates);
    for (int other = 0; other < 3; other++) begin
      left[other] = (nsegs[other] == 0) ? 0 : mirror ? carriers : $urandom_range(160);
    end
    left[layer] = carriers;
    while (left[0] + left[1] + left[2] > 0) begin
      int pick;
      int chosen;
      pick   = $urandom_range(left[0] + left[1] + left[2] - 1);
      chosen = (pick < left[0]) ? 0 : (pick < left[0] + left[1]) ? 1 : 2;
      queue_random(chosen, 1, 20);
      left[chosen]--;
    end
  endtask

  // Flushes of N carriers in a one-segment layer, N swept over the word
  // boundaries of every lane (1 to 176, three words past the largest delay,
  // so that the read side has started), at every modulation and rate, once
  // with the other layers mirrored and once at random. A padded word is
  // stored a cycle later for each earlier layer that completes one in the
  // same cycle, which moves it against the read side. The first rounds
  // repeat 89 carriers of layer C at 16QAM 1/2. +layer=L sweeps one layer.
  task automatic test_swap();
    int only;
    int rounds;
    if (!$value$plusargs("layer=%d", only)) begin
      only = -1;
    end
    drain_limit   = 5000;
    idle_percent  = 0;
    ready_percent = 100;
    rounds        = 0;
    for (int repeat_round = 0; repeat_round < 30 && errors == 0; repeat_round++) begin
      swap_round(2, 1, 0, 89, 1'b0);
      rounds++;
    end
    for (int layer = 0; layer < 3; layer++) begin
      for (int modulation = 0; modulation < 3; modulation++) begin
        for (int rate = 0; rate < 5; rate++) begin
          for (int carriers = 1; carriers <= 176 && errors == 0 && (only < 0 || only == layer); carriers++) begin
            swap_round(layer, modulation, rate, carriers, 1'b1);
            swap_round(layer, modulation, rate, carriers, 1'b0);
            rounds += 2;
          end
        end
      end
    end
    if (errors == 0) begin
      change_set(segment_layer, mods, rates);
    end
    $display("swap: %0d rounds, %0d crossings into a padded word before its store", rounds, early_crossings);
    $display("FIGURE swap_early_crossings %0d", early_crossings);
    if (early_crossings == 0) begin
      fail("no lane crossed into a padded word before its store");
    end
  endtask

  // A reset in mid-traffic, then the reset set from empty buffers.
  task automatic test_reset();
    idle_percent  = 10;
    ready_percent = 50;
    queue_symbol(1'b1);
    repeat ($urandom_range(3000, 6000)) @(negedge clk);
    rst_n = 1'b0;
    source.delete();
    repeat (2) @(negedge clk);
    dm_valid   = 1'b0;
    out_credit = '0;
    for (int layer = 0; layer < 3; layer++) begin
      fifo_fill[layer] = 0;
    end
    model_reset();
    repeat (3) @(negedge clk);
    if (dm_ready || |out_valid) begin
      fail("store takes or offers a transfer in reset");
    end
    rst_n = 1'b1;
    ready_percent = 100;
    run_symbols("after_reset", 1'b1, 2);
    change_set(segment_layer, mods, rates);
  endtask

  task automatic test_flush();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    for (int round = 0; round < 24; round++) begin
      for (int segment = 0; segment < 13; segment++) begin
        map[segment] = 2'($urandom_range(3));
      end
      for (int layer = 0; layer < 3; layer++) begin
        new_mods[layer]  = 2'($urandom_range(2));
        new_rates[layer] = 3'($urandom_range(4));
      end
      change_set(map, new_mods, new_rates);
      idle_percent  = $urandom_range(40);
      ready_percent = $urandom_range(20, 100);
      for (int layer = 0; layer < 3; layer++) begin
        if (nsegs[layer] != 0) begin
          int carriers;
          case ($urandom_range(3))
            0:       carriers = $urandom_range(0, 20);
            1:       carriers = $urandom_range(100, 140);
            default: carriers = $urandom_range(140, 3000);
          endcase
          queue_random(layer, carriers, 2);
        end
      end
      $display("flush round %0d: queued %0d carriers", round, source.size());
    end
    change_set(segment_layer, mods, rates);
  endtask

  // Dense marks: every carrier of a stretch, then every tenth with slow
  // decoders, so that marks leave the window before their pairs.
  task automatic test_marks();
    idle_percent = 0;
    for (int layer = 0; layer < 2; layer++) begin
      ready_percent = 100;
      queue_random(layer, 300, 0);
      queue_random(layer, 200, 1000);
      queue_random(layer, 100, 0);
      wait_source();
      settle(20000);
      ready_percent = 20;
      for (int mark = 0; mark < 60; mark++) begin
        queue_random(layer, 1, 1000);
        queue_random(layer, 9, 0);
      end
      queue_random(layer, 300, 30);
      wait_source();
      settle(200000);
    end
    ready_percent = 100;
    change_set(segment_layer, mods, rates);
  endtask

  // Full rings: the extreme set with slow decoders, so that the input waits
  // on full rings for long, then a swap with its tail in the store.
  task automatic test_backpressure();
    logic [1:0]      map [13];
    logic [2:0][1:0] new_mods;
    logic [2:0][2:0] new_rates;
    map_single(1, 13, map);
    new_mods  = '{2'd0, 2'd2, 2'd0};
    new_rates = '{3'd0, 3'd4, 3'd0};
    change_set(map, new_mods, new_rates);
    idle_percent  = 0;
    ready_percent = 100;
    queue_random(1, 1200, 1);
    wait_source();
    settle(100000);
    for (int round = 0; round < 4; round++) begin
      ready_percent = 10 + 25 * round;
      idle_percent  = 10;
      queue_random(1, 6000, 1);
      wait_source();
    end
    settle(400000);
    for (int segment = 0; segment < 13; segment++) begin
      map[segment] = (segment < 2) ? 2'd0 : 2'd1;
    end
    new_mods  = '{2'd0, 2'd1, 2'd1};
    new_rates = '{3'd0, 3'd3, 3'd1};
    change_set(map, new_mods, new_rates);
    ready_percent = 50;
    queue_symbol(1'b1);
    wait_source();
    settle(100000);
    ready_percent = 100;
    change_set(segment_layer, mods, rates);
  endtask

  task automatic test_credits();
    ready_percent = 15;
    idle_percent  = 0;
    for (int symbol = 0; symbol < 2; symbol++) begin
      queue_symbol(1'b1);
      wait_source();
      settle(400000);
    end
    ready_percent = 100;
    change_set(segment_layer, mods, rates);
  endtask

  task automatic test_quiesce();
    quiesce_random = 1'b1;
    ready_percent  = 60;
    idle_percent   = 10;
    for (int symbol = 0; symbol < 2; symbol++) begin
      queue_symbol(1'b1);
      wait_source();
      settle(100000);
    end
    quiesce_random = 1'b0;
    @(negedge clk);
    quiesce_next = 1'b0;
    change_set(segment_layer, mods, rates);
  endtask

  // MAIN
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors         = 0;
    drain_limit    = 200000;
    queued_marks      = 0;
    early_crossings   = 0;
    queue_full_cycles = 0;
    cycle          = 0;
    idle_percent   = 0;
    ready_percent  = 100;
    measure        = 1'b0;
    quiesce_random = 1'b0;
    fifo_fill      = '{0, 0, 0};
    fifo_peak      = '{0, 0, 0};
    rst_n          = 1'b0;
    dm_valid       = 1'b0;
    dm_layer       = '0;
    dm_soft        = '0;
    dm_sof         = 1'b0;
    flush          = 1'b0;
    flush_next     = 1'b0;
    swap           = 1'b0;
    quiesce        = 1'b0;
    quiesce_next   = 1'b0;
    out_credit     = '0;
    // Reset set: A segment 0 QPSK 2/3, B segments 1 to 12 64QAM 3/4
    for (int segment = 0; segment < 13; segment++) begin
      segment_layer[segment] = (segment == 0) ? 2'd0 : 2'd1;
    end
    mods  = {2'd0, 2'd2, 2'd0};
    rates = {3'd0, 3'd2, 3'd1};
    nsegs = {4'd0, 4'd12, 4'd1};
    model_reset();
    pairs = '{0, 0, 0};
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case (test)
      "modes":    test_modes();
      "single":   test_single();
      "extreme":  test_extreme();
      "workload": test_workload();
      "known":    test_known();
      "two_layer": test_two_layer();
      "set":      test_set();
      "ring":     test_ring();
      "flush":    test_flush();
      "marks":    test_marks();
      "reset":    test_reset();
      "swap":     test_swap();
      "backpressure": test_backpressure();
      "credits":  test_credits();
      "quiesce":  test_quiesce();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    $display("pairs checked %0d/%0d/%0d in %0d cycles, skid depth %0d, fill peak %0d/%0d/%0d", pairs[0], pairs[1], pairs[2], cycle, SKID, fifo_peak[0], fifo_peak[1], fifo_peak[2]);
    $display("marks queued %0d, cycles with a full mark queue %0d", queued_marks, queue_full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 40000000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
