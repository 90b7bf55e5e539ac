// Unit testbench of the skid FIFOs, allocator and credit loop.
module ldm_alloc_tb;
  import ldm_pkg::*;

  typedef struct {
    int        stream;
    bit [7:0]  data;
    bit [1:0]  erase;
    bit        sof;
  } pair_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quiesce = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic [NUM_STREAMS-1:0]       stream_write = '0;
  soft_pair_t [NUM_STREAMS-1:0] stream_pair = '0;
  logic [NUM_STREAMS-1:0]       stream_credit;
  logic [NUM_STREAMS-1:0]       head_valid;
  soft_pair_t [NUM_STREAMS-1:0] head_pair;
  logic [NUM_STREAMS-1:0]       pop;
  logic                         table_write = 1'b0;
  logic [3:0]                   table_stream = '0;
  logic [2:0]                   table_decoder = '0;
  logic [NUM_DECODERS-1:0]      vd_valid;
  logic [NUM_DECODERS-1:0]      vd_ready = '0;
  logic [NUM_DECODERS-1:0][7:0] vd_data;
  logic [NUM_DECODERS-1:0][1:0] vd_erase;
  logic [NUM_DECODERS-1:0][3:0] vd_stream;
  logic [NUM_DECODERS-1:0]      vd_sof;

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    ldm_skid_fifo u_fifo (
      .clk, .rst_n,
      .write      (stream_write[stream]),
      .write_pair (stream_pair[stream]),
      .head_valid (head_valid[stream]),
      .head_pair  (head_pair[stream]),
      .pop        (pop[stream]),
      .credit     (stream_credit[stream])
    );
  end

  ldm_allocator u_allocator (
    .clk, .rst_n, .quiesce,
    .head_valid, .head_pair, .pop,
    .table_write, .table_stream, .table_decoder,
    .vd_valid, .vd_ready, .vd_data, .vd_erase, .vd_stream, .vd_sof
  );

  // SETTINGS
  int launch_percent = 70;
  int ready_percent = 70;
  int failures = 0;
  int cycle = 0;
  bit random_table = 1'b1;
  bit use_quiesce = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  // PARTITION OUTPUT REGISTERS
  int    credits [NUM_STREAMS];
  int    sequence_number [NUM_STREAMS];
  // Rings rather than arrays of queues, which this simulator version
  // indexes wrongly inside loops.
  localparam int RING = 64;
  pair_t launched [NUM_STREAMS][RING];
  int    launch_time [NUM_STREAMS][RING];
  int    launched_head [NUM_STREAMS];
  int    launched_tail [NUM_STREAMS];
  bit    stream_active [NUM_STREAMS];
  int    launches = 0;
  int    starved = 0;

  // The counter is a register: a credit pulse sampled at edge e+1 can be
  // used by a launch at edge e+2 at the earliest, as in the partition.
  bit [NUM_STREAMS-1:0] incoming;

  always @(posedge clk) incoming <= stream_credit;

  always @(negedge clk) begin
    if (!rst_n) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        credits[stream] = SKID_DEPTH;
      end
    end else begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        automatic bit want;
        want = stream_active[stream] && !quiesce && ($urandom_range(0, 99) < launch_percent);
        if (want && credits[stream] == 0) starved++;
        if (want && credits[stream] > 0) begin
          automatic pair_t pair;
          credits[stream]--;
          pair.stream = stream;
          pair.data   = 8'(sequence_number[stream]);
          pair.erase  = 2'($urandom());
          pair.sof    = ($urandom_range(0, 7) == 0);
          sequence_number[stream]++;
          launched[stream][launched_tail[stream] % RING]    = pair;
          launch_time[stream][launched_tail[stream] % RING] = cycle;
          launched_tail[stream]++;
          stream_write[stream]       = 1'b1;
          stream_pair[stream].data   = pair.data;
          stream_pair[stream].erase  = pair.erase;
          stream_pair[stream].sof    = pair.sof;
          launches++;
        end else begin
          stream_write[stream] = 1'b0;
          stream_pair[stream]  = soft_pair_t'($urandom());
        end
        credits[stream] += incoming[stream];
        if (credits[stream] > SKID_DEPTH) begin
          $display("FAIL: stream %0d holds %0d credits", stream, credits[stream]);
          failures++;
        end
      end
    end
  end

  // TABLE MODEL
  int route [NUM_STREAMS];
  int pending [NUM_STREAMS];
  bit pending_valid [NUM_STREAMS];
  int last_served [NUM_DECODERS];
  pair_t port_queue [NUM_DECODERS][RING];
  int    port_time [NUM_DECODERS][RING];
  int    port_head [NUM_DECODERS];
  int    port_tail [NUM_DECODERS];
  int drained_pairs = 0;
  int switches = 0;
  int max_latency = 0;
  bit quiesce_d1 = 1'b0;

  function automatic int reset_route(int stream);
    int channel = stream / 3;
    int layer = stream % 3;
    if (layer == 1) return channel;
    if (layer == 0) return (channel < 2) ? 4 : 5;
    return 7;
  endfunction

  function automatic bit waiting(int stream, int decoder);
    return head_valid[stream] && route[stream] == decoder
        && !(pending_valid[stream] && head_pair[stream].sof) && !quiesce;
  endfunction

  // Pops are checked against the FIFO order, the round-robin rule and the
  // drain rule, and queued for the port they must reach.
  always @(posedge clk) begin
    quiesce_d1 <= quiesce;
    if (rst_n) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        automatic bit switching;
        switching = pending_valid[stream] && head_valid[stream] && head_pair[stream].sof;
        if (route[stream] >= 6 && head_valid[stream] && !switching && !quiesce && !pop[stream]) begin
          $display("FAIL: unassigned stream %0d not drained at cycle %0d", stream, cycle);
          failures++;
        end
        if (pop[stream] && quiesce) begin
          $display("FAIL: stream %0d popped during quiesce at cycle %0d", stream, cycle);
          failures++;
        end
        if (pop[stream]) begin
          automatic pair_t pair;
          automatic int    decoder;
          automatic int    launched_time;
          if (!head_valid[stream] || launched_head[stream] == launched_tail[stream]) begin
            $display("FAIL: pop of empty stream %0d", stream);
            failures++;
            continue;
          end
          pair = launched[stream][launched_head[stream] % RING];
          launched_time = launch_time[stream][launched_head[stream] % RING];
          if (head_pair[stream].data != pair.data || head_pair[stream].erase != pair.erase
              || head_pair[stream].sof != pair.sof) begin
            $display("FAIL: stream %0d head %h %b %b, expected %h %b %b at cycle %0d", stream, head_pair[stream].data,
                     head_pair[stream].erase, head_pair[stream].sof, pair.data, pair.erase, pair.sof, cycle);
            failures++;
          end
          if (pair.sof && pending_valid[stream]) begin
            route[stream] = pending[stream];
            pending_valid[stream] = 1'b0;
            switches++;
          end
          decoder = route[stream];
          launched_head[stream]++;
          if (decoder >= 6) begin
            drained_pairs++;
          end else begin
            automatic int expected_stream;
            expected_stream = -1;
            for (int step = 1; step <= NUM_STREAMS; step++) begin
              automatic int candidate;
              candidate = (last_served[decoder] + step) % NUM_STREAMS;
              if (expected_stream < 0 && (waiting(candidate, decoder) || candidate == stream)) begin
                expected_stream = candidate;
              end
            end
            if (expected_stream != stream) begin
              $display("FAIL: decoder %0d served stream %0d, round robin gives %0d at cycle %0d",
                       decoder, stream, expected_stream, cycle);
              failures++;
            end
            last_served[decoder] = stream;
            port_queue[decoder][port_tail[decoder] % RING] = pair;
            port_time[decoder][port_tail[decoder] % RING]  = launched_time;
            port_tail[decoder]++;
          end
        end
      end
      if (table_write && table_stream < 12) begin
        pending[table_stream] = table_decoder;
        pending_valid[table_stream] = 1'b1;
      end
    end
  end

  // DECODER PORTS
  int delivered = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (vd_valid != '0) begin
        $display("FAIL: vd_valid high in reset");
        failures++;
      end
    end else begin
      for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
        if (vd_valid[decoder] && quiesce_d1) begin
          $display("FAIL: decoder %0d offered a pair during quiesce at cycle %0d", decoder, cycle);
          failures++;
        end
        if (vd_valid[decoder] && port_head[decoder] != port_tail[decoder]
            && port_time[decoder][port_head[decoder] % RING] >= 0) begin
          automatic int latency;
          latency = cycle - port_time[decoder][port_head[decoder] % RING];
          if (latency > max_latency) max_latency = latency;
          port_time[decoder][port_head[decoder] % RING] = -1;
        end
        if (vd_valid[decoder] && vd_ready[decoder]) begin
          automatic pair_t pair;
          if (port_head[decoder] == port_tail[decoder]) begin
            $display("FAIL: decoder %0d got an unexpected pair", decoder);
            failures++;
            continue;
          end
          pair = port_queue[decoder][port_head[decoder] % RING];
          port_head[decoder]++;
          if (vd_stream[decoder] != pair.stream || vd_data[decoder] != pair.data
              || vd_erase[decoder] != pair.erase || vd_sof[decoder] != pair.sof) begin
            $display("FAIL: decoder %0d got stream %0d data %h, expected stream %0d data %h at cycle %0d",
                     decoder, vd_stream[decoder], vd_data[decoder], pair.stream, pair.data, cycle);
            failures++;
          end
          delivered++;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      vd_ready[decoder] = ($urandom_range(0, 99) < ready_percent);
    end
  end

  // TABLE WRITES
  task automatic write_entry(int stream, int decoder);
    @(posedge clk);
    #1;
    table_write   = 1'b1;
    table_stream  = 4'(stream);
    table_decoder = 3'(decoder);
    @(posedge clk);
    #1;
    table_write = 1'b0;
  endtask

  task automatic random_writes();
    forever begin
      repeat ($urandom_range(20, 120)) @(posedge clk);
      write_entry($urandom_range(0, 15), $urandom_range(0, 7));
    end
  endtask

  task automatic random_quiesce();
    forever begin
      repeat ($urandom_range(150, 400)) @(posedge clk);
      #1 quiesce = 1'b1;
      repeat ($urandom_range(2, 15)) @(posedge clk);
      #1 quiesce = 1'b0;
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int cycles;
    string test;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "random";
    void'($urandom(seed));
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      route[stream] = reset_route(stream);
      pending_valid[stream] = 1'b0;
      stream_active[stream] = 1'b1;
      sequence_number[stream] = 0;
    end
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      last_served[decoder] = NUM_STREAMS - 1;
    end
    cycles = 20000;
    if (test == "full_rate") begin
      // One stream per decoder, all ready: every stream must launch every cycle.
      launch_percent = 100;
      ready_percent = 100;
      random_table = 1'b0;
      use_quiesce = 1'b0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        stream_active[stream] = (stream % 3 == 1);
      end
      cycles = 2000;
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    if (test == "full_rate") begin
      // A streams of channels 0 and 2 get decoders 4 and 5 alone.
      stream_active[0] = 1'b1;
      stream_active[6] = 1'b1;
    end
    fork
      if (random_table) random_writes();
      if (use_quiesce) random_quiesce();
    join_none
    repeat (cycles) @(posedge clk);
    for (int stream = 0; stream < NUM_STREAMS; stream++) stream_active[stream] = 1'b0;
    disable fork;
    #1;
    quiesce = 1'b0;
    table_write = 1'b0;
    ready_percent = 100;
    repeat (2 * NUM_STREAMS * SKID_DEPTH + 50) @(posedge clk);

    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (launched_head[stream] != launched_tail[stream]) begin
        $display("FAIL: stream %0d keeps %0d pairs", stream, launched_tail[stream] - launched_head[stream]);
        failures++;
      end
    end
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      if (port_head[decoder] != port_tail[decoder]) begin
        $display("FAIL: decoder %0d missed %0d pairs", decoder, port_tail[decoder] - port_head[decoder]);
        failures++;
      end
    end
    if (test == "full_rate") begin
      $display("full rate: %0d launches in %0d cycles on 6 streams, %0d starved", launches, cycles, starved);
      if (starved != 0) failures++;
      if (max_latency > 4) begin
        $display("FAIL: latency %0d cycles", max_latency);
        failures++;
      end
    end
    $display("launched %0d, delivered %0d, drained %0d, table switches %0d, max latency %0d cycles",
             launches, delivered, drained_pairs, switches, max_latency);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
