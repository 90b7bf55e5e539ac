// Rate-matching scheduler: lane ring fill, read-ahead fetches and the single port of each bank.
module ldm_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dm_valid,
  input  logic [1:0]            dm_layer,
  output logic                  dm_ready,
  input  logic                  swap,
  input  logic                  init,           // the set's geometry is registered at this edge
  input  logic [2:0][2:0]       set_lanes,      // geometry of the new set while init
  input  logic [2:0][5:0][3:0]  set_offset,
  input  logic                  flush,
  input  logic                  flush_next,     // flush after this edge
  input  logic                  quiesce_next,   // quiesce after this edge
  input  logic [2:0][3:0]       nseg,
  input  logic [2:0][2:0]       lanes,
  input  logic [2:0][5:0][6:0]  delay,
  input  logic [2:0][5:0][3:0]  step,
  input  logic [2:0]            sof_full,
  input  logic [17:0]           take,
  output logic [17:0]           lane_ready,
  output logic [2:0]            carrier_in,
  output logic                  busy,
  output logic [17:0]           asm_write,
  output logic [2:0][3:0]       asm_slot,       // read slot of lane 0 less its write slot
  output logic [2:0]            asm_on_write,   // asm_slot is 0
  output logic [2:0]            asm_behind,     // asm_slot is 15
  output logic [2:0]            read_last,      // read slot of lane 0 is 15
  output logic [1:0]            word_layer,
  output logic [2:0][2:0]       word_lane,      // lane of each layer's stored word
  output logic [2:0]            copy_first,
  output logic [2:0]            copy_ready,     // lane 0 of the layer would take its completed word
  output logic [2:0]            bank_fill,      // a lane of the bank may store its word
  output logic [2:0]            bank_go,
  output logic [2:0]            bank_write,
  output logic [2:0][8:0]       bank_addr,
  output logic [2:0]            land_load,
  output logic [2:0][2:0]       land_bank,
  output logic [2:0][3:0]       land_slot,      // read slot of the lane that takes the landing word
  output logic [17:0]           cur_load,
  output logic [17:0][3:0]      read_slot,
  output logic [2:0]            first_from_asm
);

  // Lane g = 6 * layer + k. Each lane has a ring of words in the banks, an
  // assembly word that collects its values, and a read word that the
  // depuncturer reads slot by slot. One landing word per layer takes the
  // next word of the lane that crosses into a new word next, and lane 0 reads
  // its assembly word directly while its read side is inside that word.

  logic              ready_q;
  logic              region_busy;
  logic [17:0]       lane_set;
  logic [2:0][10:0]  lane_start;
  logic [2:0]        placing;
  logic [17:0][10:0] lane_base;
  logic [2:0][10:0]  layer_end;

  // LANE STATE
  logic [17:0][3:0]  write_slot;
  logic [17:0][3:0]  read_pos;
  logic [17:0][10:0] write_ptr;
  logic [17:0][10:0] read_ptr;
  logic [17:0]       current_valid;
  logic [17:0]       dirty;          // the assembly word holds values that no bank has

  // LAYER STATE
  logic [2:0][6:0]   warm;           // carriers since the last lane started
  logic [2:0][5:0]   started;        // lanes past their deinterleave delay
  logic [2:0][2:0]   next_cross;
  logic [2:0]        land_valid;
  logic [2:0][2:0]   land_lane;
  logic [2:0]        fetch_issue;
  logic [2:0]        fetch_macro;
  logic [2:0]        fetch_data;
  logic [2:0][2:0]   fetch_bank;     // one-hot

  // DERIVED LANE FLAGS
  logic [17:0]       lane_on;
  logic [17:0]       active;
  logic [17:0]       ring_empty;     // registered from the fill
  logic [17:0]       ring_full;
  logic [17:0]       last_free;      // one free word left in the ring
  logic [17:0]       complete;
  logic [17:0]       crossing;
  logic [17:0]       waiting;
  logic [17:0]       pad;            // flush: shift a filler value into a partial word
  logic [17:0]       full_next;      // the next carrier would complete a word into a full ring

  logic [2:0]        land_busy;
  logic [2:0]        pad_hold;       // a lane of the layer has a padded word to store
  logic [2:0]        bypass;
  logic [2:0]        complete_full;  // the layer's next carrier would be refused
  logic [2:0]        move;

  // STATE AFTER THIS EDGE
  logic [17:0]       complete_next;
  logic [17:0]       dirty_next;
  logic [17:0]       ring_empty_next;
  logic [17:0]       ring_full_next;
  logic [17:0]       push_ready_next;
  logic [17:0]       current_valid_next;
  logic [17:0][10:0] write_ptr_next;
  logic [2:0]        land_valid_next;
  logic [2:0]        fetch_issue_next;
  logic [2:0]        fetch_macro_next;
  logic [2:0]        fetch_data_next;
  logic [2:0][2:0]   land_lane_next;
  logic [2:0]        bypass_next;
  logic [2:0]        push_any_next;
  logic [2:0][3:0]   asm_slot_next;

  // WORD SELECTS
  // Registered a cycle ahead from the state after the edge, so that no
  // select of a 64-bit word or of the ring pointers starts at a compare.
  logic [2:0]        complete_any;
  logic [2:0][2:0]   store_lane;
  logic [1:0]        push_layer;
  logic [1:0]        push_layer_next;
  logic [1:0]        layer_offset;   // word_layer less dm_layer
  logic              ready_copy;     // copy of ready_q for the store

  logic              accept;
  logic              word_go;
  logic              copy;
  logic              push_go;
  logic              store_go;
  logic [10:0]       store_ptr;
  logic [10:0]       store_next;
  logic [1:0]        store_bank;

  logic [2:0]        want;
  logic [2:0][2:0]   want_lane;
  logic [2:0][10:0]  want_ptr;
  logic [2:0]        request;
  logic [2:0][2:0]   request_lane;
  logic [2:0][10:0]  request_ptr;
  logic [2:0][10:0]  request_next;
  logic [2:0][10:0]  request_base;
  logic [2:0][10:0]  request_limit;
  logic [2:0]        grant;

  // REGION SIZING
  ldm_region u_region (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (init),
    .nseg        (nseg),
    .lanes       (lanes),
    .step        (step),
    .busy        (region_busy),
    .placing_any (placing),
    .lane_set    (lane_set),
    .lane_start  (lane_start),
    .lane_base   (lane_base),
    .layer_end   (layer_end)
  );

  assign busy = region_busy;

  // Next word address of a lane ring, with the wrap to its base.
  function automatic logic [10:0] ring_next(input logic [10:0] ptr, input logic [10:0] base, input logic [10:0] limit);
    logic [10:0] sum;
    sum = ptr + 11'd1;
    if (sum == limit) begin
      return base;
    end
    return sum;
  endfunction

  // LANE FLAGS
  // Only an active lane moves its write slot, and the slot offsets are below
  // 14, so slot 15 marks a completing word without the lane count.
  for (genvar g = 0; g < 18; g++) begin : g_flag
    localparam int LAYER = g / 6;
    localparam int LANE  = g % 6;

    assign lane_on[g]    = 3'(LANE) < lanes[LAYER];
    assign active[g]     = lane_on[g] & started[LAYER][LANE];
    assign complete[g]   = write_slot[g] == 4'd15;
    assign crossing[g]   = take[g] & (read_pos[g] == 4'd15);
    assign waiting[g]    = lane_on[g] & ~current_valid[g] & ~ring_empty[g];
    assign full_next[g]  = ring_full[g] & (asm_write[g] ? (write_slot[g] == 4'd14) : (write_slot[g] == 4'd15));

    if (LANE == 0) begin : g_first
      assign pad[g]        = 1'b0;
      assign lane_ready[g] = lane_on[g] & (current_valid[g] | bypass[LAYER]);
    end else begin : g_other
      assign pad[g]        = flush & dirty[g];
      assign lane_ready[g] = lane_on[g] & current_valid[g];
    end
  end

  assign read_slot = read_pos;

  // LAYER FLAGS
  for (genvar layer = 0; layer < 3; layer++) begin : g_layer_flag
    assign land_busy[layer]      = land_valid[layer] | fetch_issue[layer] | fetch_macro[layer] | fetch_data[layer];
    assign bypass[layer]         = ~current_valid[6 * layer] & ring_empty[6 * layer] & ~(land_busy[layer] & (land_lane[layer] == 3'd0));
    assign first_from_asm[layer] = ~current_valid[6 * layer];
    assign complete_full[layer]  = |full_next[6 * layer +: 6];
  end

  // CARRIER ACCEPTANCE
  // The lanes of a layer complete their words on different carriers, so a
  // carrier completes at most one word. It is refused while that word would
  // find its ring full. The first word of a layer completes with its 16th
  // carrier, after its rings have been laid out.
  // The test is made a cycle ahead on the slots after this edge, so dm_ready
  // leaves a flop. A lane whose slot reaches 15 stores nothing in this cycle,
  // and a read can only free its ring, so the ring is full next cycle at most
  // if it is full now. After a new set no slot is near 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~swap & ~(|sof_full) & (init | ~(|complete_full)) & ~quiesce_next & ~flush_next;
    end
  end

  // The store takes its own copy of the ready flag, away from the fanout of
  // dm_ready. It has no reset, for the reason given at the word mux, and
  // dm_valid is low until both have loaded in the same way.
  (* keep *)
  always_ff @(posedge clk) begin
    ready_copy <= ~swap & ~(|sof_full) & (init | ~(|complete_full)) & ~quiesce_next & ~flush_next;
  end

  assign dm_ready = ready_q;
  assign accept   = dm_valid & ready_copy;

  for (genvar layer = 0; layer < 3; layer++) begin : g_carrier
    assign carrier_in[layer] = accept & (dm_layer == 2'(layer));
  end

  // WORD STORE
  // A completed word goes to its bank in the next cycle, ahead of any read.
  // A completed word of lane 0 whose read side is inside it becomes the read
  // word of lane 0 instead. During flush the partial words of lanes 1 and up
  // are filled up with filler values, which are never read, and then stored
  // one a cycle, so that their values can be read.
  assign word_go = accept & complete_any[dm_layer];
  assign copy    = word_go & copy_ready[dm_layer];

  // Each layer picks its padded word first, then the layer is picked, to
  // keep the pick two short priority chains. Both picks are made on the
  // lanes after this edge.
  for (genvar layer = 0; layer < 3; layer++) begin : g_pick
    logic [2:0] complete_first;
    logic [2:0] push_first;

    always_comb begin
      complete_first = 3'd0;
      push_first     = 3'd0;
      for (int lane = 5; lane >= 0; lane--) begin
        if (complete_next[6 * layer + lane]) begin
          complete_first = 3'(lane);
        end
        if (push_ready_next[6 * layer + lane]) begin
          push_first = 3'(lane);
        end
      end
    end

    assign push_any_next[layer] = |push_ready_next[6 * layer +: 6];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete_any[layer] <= 1'b0;
        store_lane[layer]   <= '0;
        copy_ready[layer]   <= 1'b0;
      end else begin
        complete_any[layer] <= |complete_next[6 * layer +: 6];
        store_lane[layer]   <= flush_next ? push_first : complete_first;
        copy_ready[layer]   <= complete_next[6 * layer] & bypass_next[layer];
      end
    end

    // The word mux takes its own copy, placed beside it. It has no reset,
    // because synthesis drops the keep of a reset register and then merges
    // it with the original. It loads in every cycle, in reset too.
    (* keep *)
    always_ff @(posedge clk) begin
      word_lane[layer] <= flush_next ? push_first : complete_first;
    end
  end

  assign push_layer_next = push_any_next[0] ? 2'd0 : (push_any_next[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_layer <= '0;
      push_go    <= 1'b0;
    end else begin
      push_layer <= push_layer_next;
      push_go    <= flush_next & (|push_any_next);
    end
  end

  // Flush refuses every carrier and pads only while it is high, so flush
  // alone tells a padded word from a completed one. Where nothing is
  // stored, the word and its ring pointer are not used.
  // The layer of the word is dm_layer outside flush and push_layer under it.
  // dm_layer cannot be known a cycle ahead here, so a registered offset is
  // added to it instead of a mux. This holds because dm_layer never moves at
  // an edge after which flush is high: flush rises only with the demapper
  // empty, and while it is high dm_ready is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_offset <= '0;
    end else begin
      layer_offset <= flush_next ? (push_layer_next ^ dm_layer) : 2'd0;
    end
  end

  assign word_layer = dm_layer ^ layer_offset;
  assign store_go   = (word_go & ~copy) | push_go;

  for (genvar layer = 0; layer < 3; layer++) begin : g_copy
    assign copy_first[layer] = copy & (dm_layer == 2'(layer));
  end

  // Each layer picks its lane first, then the layer is picked.
  logic [2:0][10:0] layer_store_ptr;
  logic [2:0][10:0] layer_store_base;
  logic [2:0][10:0] layer_store_limit;

  for (genvar layer = 0; layer < 3; layer++) begin : g_store
    logic [5:0][10:0] pointers;
    logic [5:0][10:0] bases;

    assign pointers                 = write_ptr[6 * layer +: 6];
    assign bases                    = lane_base[6 * layer +: 6];
    assign layer_store_ptr[layer]   = pointers[store_lane[layer]];
    assign layer_store_base[layer]  = bases[store_lane[layer]];
    assign layer_store_limit[layer] = (store_lane[layer] == 3'd0) ? layer_end[layer] : bases[store_lane[layer] - 3'd1];
  end

  assign store_ptr  = layer_store_ptr[word_layer];
  assign store_next = ring_next(store_ptr, layer_store_base[word_layer], layer_store_limit[word_layer]);

  assign store_bank = store_ptr[10:9];

  // The bank's write data register loads whenever a lane of that bank
  // holds a word at slot 15, stored or not, because the bank only reads it
  // with a write. A lane that stores in this cycle starts a new word, so
  // its pointer after this edge is the one of its next store.
  logic [2:0] fill_next;

  always_comb begin
    fill_next = '0;
    for (int g = 0; g < 18; g++) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (complete_next[g] & (write_ptr_next[g][10:9] == 2'(bank))) begin
          fill_next[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fill <= '0;
    end else begin
      bank_fill <= fill_next;
    end
  end

  // FETCH
  // A lane whose read word is used up and whose next word is in its ring is
  // served first. Otherwise the landing word takes the next word of the lane
  // that crosses next. No lane then waits for its first word: that of lane 0
  // completes last, and the crossings begin with lane 0.
  // Under flush a lane can cross into its padded word before that word is
  // stored, and the next crosser cannot cross without it. No word is then
  // fetched ahead for a crosser while a padded word of the layer is still to
  // be stored. Outside flush every lane but lane 0 has its next word stored
  // before it crosses, and lane 0 reads such a word from its assembly word.

  // The hold comes from the flags before the edge. It is not late, because a
  // crossing shows in current_valid only after its edge and no lane becomes
  // dirty under flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_hold <= '0;
    end else begin
      for (int layer = 0; layer < 3; layer++) begin
        pad_hold[layer] <= flush & (|dirty[6 * layer +: 6]);
      end
    end
  end

  for (genvar layer = 0; layer < 3; layer++) begin : g_fetch
    logic             any_waiting;
    logic [2:0]       first_waiting;
    logic [2:0]       crosser;
    logic [5:0][10:0] layer_read;

    assign any_waiting = |waiting[6 * layer +: 6];
    assign crosser     = next_cross[layer];

    always_comb begin
      first_waiting = 3'd0;
      for (int lane = 5; lane >= 0; lane--) begin
        if (waiting[6 * layer + lane]) begin
          first_waiting = 3'(lane);
        end
      end
    end

    assign want_lane[layer] = any_waiting ? first_waiting : crosser;
    assign want[layer]      = ~land_busy[layer] & (any_waiting | (current_valid[6 * layer + crosser] & ~ring_empty[6 * layer + crosser] & ~pad_hold[layer]));
    assign layer_read       = read_ptr[6 * layer +: 6];
    assign want_ptr[layer]  = layer_read[want_lane[layer]];
  end

  // The fetch of a layer is picked a cycle ahead of its grant, so that the
  // bank arbitration starts from flops. A layer granted in this cycle has
  // its landing word busy in the next one and picks nothing for it. Until
  // then the picked lane keeps its read pointer and its word in the ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= '0;
      request_lane <= '0;
      request_ptr  <= '0;
    end else if (init) begin
      request      <= '0;
    end else begin
      request      <= want & ~grant;
      request_lane <= want_lane;
      request_ptr  <= want_ptr;
    end
  end

  // The next read pointer is worked out from the request registers, to keep
  // the ring adder off the lane pick.
  for (genvar layer = 0; layer < 3; layer++) begin : g_request_next
    logic [5:0][10:0] layer_base;

    assign layer_base           = lane_base[6 * layer +: 6];
    assign request_base[layer]  = layer_base[request_lane[layer]];
    assign request_limit[layer] = (request_lane[layer] == 3'd0) ? layer_end[layer] : layer_base[request_lane[layer] - 3'd1];
    assign request_next[layer]  = ring_next(request_ptr[layer], request_base[layer], request_limit[layer]);
  end

  // BANK ARBITRATION
  // Writes first, then reads by layer order. A layer has one read in flight
  // at most, so a later layer waits two cycles at most for the others.
  always_comb begin
    grant = '0;
    for (int layer = 0; layer < 3; layer++) begin
      grant[layer] = request[layer] & ~(store_go & (store_bank == request_ptr[layer][10:9]));
      for (int other = 0; other < layer; other++) begin
        if (grant[other] & (request_ptr[other][10:9] == request_ptr[layer][10:9])) begin
          grant[layer] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_write[bank] = store_go & (store_bank == 2'(bank));
      bank_go[bank]    = bank_write[bank];
      bank_addr[bank]  = store_ptr[8:0];
      for (int layer = 2; layer >= 0; layer--) begin
        if (~bank_write[bank] & grant[layer] & (request_ptr[layer][10:9] == 2'(bank))) begin
          bank_go[bank]   = 1'b1;
          bank_addr[bank] = request_ptr[layer][8:0];
        end
      end
    end
  end

  // LANE UPDATES
  // A lane shifts at most one value a cycle into its assembly word, so no
  // word is stored, flushed or fetched within 16 cycles of a new set, by
  // which time every ring has been laid out. The pointer updates of a layer
  // therefore share one bus with its layout.
  logic [2:0][10:0] write_bus;
  logic [2:0][10:0] read_bus;

  for (genvar layer = 0; layer < 3; layer++) begin : g_bus
    assign write_bus[layer] = placing[layer] ? lane_start[layer] : store_next;
    assign read_bus[layer]  = placing[layer] ? lane_start[layer] : request_next[layer];
  end

  for (genvar g = 0; g < 18; g++) begin : g_lane
    localparam int LAYER = g / 6;
    localparam int LANE  = g % 6;

    logic        stored;
    logic        fetched;
    logic [10:0] limit;
    logic [10:0] write_step;

    assign stored       = store_go & (word_layer == 2'(LAYER)) & (store_lane[LAYER] == 3'(LANE));
    assign fetched      = grant[LAYER] & (request_lane[LAYER] == 3'(LANE));
    assign cur_load[g]  = move[LAYER] & (land_lane[LAYER] == 3'(LANE));
    assign asm_write[g] = (carrier_in[LAYER] & active[g]) | (pad[g] & ((write_slot[g] != 4'd15) | stored));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot[g] <= '0;
        read_pos[g]   <= '0;
      end else if (init) begin
        write_slot[g] <= set_offset[LAYER][LANE];
        read_pos[g]   <= set_offset[LAYER][LANE];
      end else begin
        if (asm_write[g]) begin
          write_slot[g] <= write_slot[g] + 4'd1;
        end
        if (take[g]) begin
          read_pos[g] <= read_pos[g] + 4'd1;
        end
      end
    end

    assign complete_next[g] = init ? (set_offset[LAYER][LANE] == 4'd15) : (asm_write[g] ? (write_slot[g] == 4'd14) : complete[g]);

    // Lane 0 reads its assembly word directly and never stores a partial word.
    if (LANE == 0) begin : g_clean
      assign dirty[g]           = 1'b0;
      assign dirty_next[g]      = 1'b0;
      assign push_ready_next[g] = 1'b0;
    end else begin : g_dirty
      assign dirty_next[g]      = ~init & (asm_write[g] ? ~complete[g] : dirty[g]);
      assign push_ready_next[g] = dirty_next[g] & complete_next[g] & ~ring_full_next[g];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dirty[g] <= 1'b0;
        end else begin
          dirty[g] <= dirty_next[g];
        end
      end
    end

    assign write_ptr_next[g] = (stored | lane_set[g]) ? write_bus[LAYER] : write_ptr[g];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[g] <= '0;
        read_ptr[g]  <= '0;
      end else begin
        write_ptr[g] <= write_ptr_next[g];
        if (fetched | lane_set[g]) begin
          read_ptr[g] <= read_bus[LAYER];
        end
      end
    end

    // RING FLAGS
    // The flags follow the fill instead of comparing the pointers, so that
    // the store and fetch picks start from flops, and they alone tell a
    // full ring from an empty one. A store and a fetch in the same cycle
    // leave the fill unchanged. No store or fetch meets the layout of a
    // set, so a fetch moves the read pointer to request_next. Whether a
    // store fills the ring is found from the lane's own pointers, because
    // store_next arrives late.
    if (LANE == 0) begin : g_limit_end
      assign limit = layer_end[LAYER];
    end else begin : g_limit_base
      assign limit = lane_base[g - 1];
    end

    assign write_step   = write_ptr[g] + 11'd1;
    assign last_free[g] = (write_step == read_ptr[g]) | ((write_step == limit) & (lane_base[g] == read_ptr[g]));

    always_comb begin
      if (lane_set[g]) begin
        ring_empty_next[g] = 1'b1;
        ring_full_next[g]  = 1'b0;
      end else if (stored & ~fetched) begin
        ring_empty_next[g] = 1'b0;
        ring_full_next[g]  = last_free[g];
      end else if (fetched & ~stored) begin
        ring_empty_next[g] = request_next[LAYER] == write_ptr[g];
        ring_full_next[g]  = 1'b0;
      end else begin
        ring_empty_next[g] = ring_empty[g];
        ring_full_next[g]  = ring_full[g];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_empty[g] <= 1'b1;
        ring_full[g]  <= 1'b0;
      end else begin
        ring_empty[g] <= ring_empty_next[g];
        ring_full[g]  <= ring_full_next[g];
      end
    end

    always_comb begin
      if (init) begin
        current_valid_next[g] = 1'b0;
      end else if (cur_load[g]) begin
        current_valid_next[g] = 1'b1;
      end else if ((LANE == 0) && copy_first[LAYER]) begin
        current_valid_next[g] = 1'b1;
      end else if (crossing[g]) begin
        current_valid_next[g] = 1'b0;
      end else begin
        current_valid_next[g] = current_valid[g];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_valid[g] <= 1'b0;
      end else begin
        current_valid[g] <= current_valid_next[g];
      end
    end
  end

  // LAYER UPDATES
  for (genvar layer = 0; layer < 3; layer++) begin : g_layer
    logic [2:0] crossed;
    logic [4:0] land_index;
    logic [6:0] delay_step;

    always_comb begin
      crossed = 3'd0;
      for (int lane = 5; lane >= 0; lane--) begin
        if (crossing[6 * layer + lane]) begin
          crossed = 3'(lane);
        end
      end
    end

    assign land_index       = 5'(6 * layer) + 5'(land_lane[layer]);
    assign move[layer]      = land_valid[layer] & (~current_valid[land_index] | crossing[land_index]);
    assign land_load[layer] = fetch_data[layer];
    assign land_bank[layer] = fetch_bank[layer];
    assign land_slot[layer] = read_pos[land_index];

    // Lane lanes-1 starts with the first carrier, and each lower lane one
    // delay step later, the delay of lane lanes-2.
    assign delay_step = delay[layer][lanes[layer] - 3'd2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        warm[layer]       <= '0;
        started[layer]    <= '0;
        next_cross[layer] <= '0;
      end else if (init) begin
        warm[layer]       <= '0;
        started[layer]    <= 6'd1 << (set_lanes[layer] - 3'd1);
        next_cross[layer] <= '0;
      end else begin
        if (carrier_in[layer] & ~started[layer][0]) begin
          if (warm[layer] + 7'd1 == delay_step) begin
            warm[layer]    <= '0;
            started[layer] <= started[layer] | (started[layer] >> 1);
          end else begin
            warm[layer] <= warm[layer] + 7'd1;
          end
        end
        if (|crossing[6 * layer +: 6]) begin
          next_cross[layer] <= (crossed + 3'd1 == lanes[layer]) ? 3'd0 : crossed + 3'd1;
        end
      end
    end

    assign fetch_issue_next[layer] = ~init & grant[layer];
    assign fetch_macro_next[layer] = ~init & fetch_issue[layer];
    assign fetch_data_next[layer]  = ~init & fetch_macro[layer];
    assign land_valid_next[layer]  = ~init & (fetch_data[layer] | (land_valid[layer] & ~move[layer]));
    assign land_lane_next[layer]   = grant[layer] ? request_lane[layer] : land_lane[layer];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        land_valid[layer]  <= 1'b0;
        fetch_issue[layer] <= 1'b0;
        fetch_macro[layer] <= 1'b0;
        fetch_data[layer]  <= 1'b0;
      end else begin
        land_valid[layer]  <= land_valid_next[layer];
        fetch_issue[layer] <= fetch_issue_next[layer];
        fetch_macro[layer] <= fetch_macro_next[layer];
        fetch_data[layer]  <= fetch_data_next[layer];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        land_lane[layer]  <= '0;
        fetch_bank[layer] <= '0;
      end else if (grant[layer]) begin
        land_lane[layer]  <= request_lane[layer];
        fetch_bank[layer] <= 3'd1 << request_ptr[layer][10:9];
      end
    end

    // Lane 0 may copy its completed word when its read word is empty, its
    // ring is empty and no landing word is on its way to it.
    assign bypass_next[layer] = ~current_valid_next[6 * layer] & ring_empty_next[6 * layer] & ~((land_valid_next[layer] | fetch_issue_next[layer] | fetch_macro_next[layer] | fetch_data_next[layer]) & (land_lane_next[layer] == 3'd0));

    // LANE 0 READ SLOT
    // The offset of lane 0's read slot in its assembly word, and the slot
    // compares that pick its next value, are registered from the slots after
    // this edge. A new set gives both slots the same offset.
    logic [3:0] slot_gap;
    logic [3:0] read_pos_next;

    assign slot_gap = read_pos[6 * layer] - write_slot[6 * layer];

    always_comb begin
      if (init) begin
        asm_slot_next[layer] = 4'd0;
        read_pos_next        = set_offset[layer][0];
      end else begin
        asm_slot_next[layer] = slot_gap + 4'(take[6 * layer]) - 4'(asm_write[6 * layer]);
        read_pos_next        = read_pos[6 * layer] + 4'(take[6 * layer]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        asm_slot[layer]     <= '0;
        asm_on_write[layer] <= 1'b1;
        asm_behind[layer]   <= 1'b0;
        read_last[layer]    <= 1'b0;
      end else begin
        asm_slot[layer]     <= asm_slot_next[layer];
        asm_on_write[layer] <= asm_slot_next[layer] == 4'd0;
        asm_behind[layer]   <= asm_slot_next[layer] == 4'd15;
        read_last[layer]    <= read_pos_next == 4'd15;
      end
    end
  end

endmodule
