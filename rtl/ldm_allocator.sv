// Stream-to-decoder table, round-robin arbitration, crossbar and decoder port stages.
module ldm_allocator
  import ldm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                quiesce,

  input  logic [NUM_STREAMS-1:0]              head_valid,
  input  soft_pair_t [NUM_STREAMS-1:0]        head_pair,
  output logic [NUM_STREAMS-1:0]              pop,

  input  logic                                table_write,
  input  logic [3:0]                          table_stream,
  input  logic [2:0]                          table_decoder,

  output logic [NUM_DECODERS-1:0]             vd_valid,
  input  logic [NUM_DECODERS-1:0]             vd_ready,
  output logic [NUM_DECODERS-1:0][7:0]        vd_data,
  output logic [NUM_DECODERS-1:0][1:0]        vd_erase,
  output logic [NUM_DECODERS-1:0][3:0]        vd_stream,
  output logic [NUM_DECODERS-1:0]             vd_sof
);

  function automatic logic [2:0] reset_entry(input int stream);
    int channel;
    int layer;
    channel = stream / NUM_LAYERS;
    layer   = stream % NUM_LAYERS;
    if (layer == 1) begin
      return 3'(channel);
    end else if (layer == 0) begin
      return (channel < 2) ? 3'd4 : 3'd5;
    end else begin
      return DECODER_NONE;
    end
  endfunction

  // First request after the last one served, in stream order.
  function automatic logic [NUM_STREAMS-1:0] round_robin(input logic [NUM_STREAMS-1:0] request,
                                                         input logic [3:0]             last);
    logic [NUM_STREAMS:0]   upto_last;
    logic [NUM_STREAMS-1:0] masked;
    upto_last = (NUM_STREAMS+1)'(2) << last;
    upto_last = upto_last - 1'b1;
    masked    = request & ~upto_last[NUM_STREAMS-1:0];
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end else begin
      return request & (~request + 1'b1);
    end
  endfunction

  function automatic logic [3:0] encode(input logic [NUM_STREAMS-1:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      index = index | (onehot[stream] ? 4'(stream) : 4'd0);
    end
    return index;
  endfunction

  // TABLE
  logic [2:0]             route [NUM_STREAMS];
  logic [2:0]             pending_route [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] pending_valid;
  logic [NUM_STREAMS-1:0] switching;
  logic [NUM_STREAMS-1:0] request;
  logic [NUM_STREAMS-1:0] drain;

  // ARBITRATION
  logic [NUM_STREAMS-1:0] candidate [NUM_DECODERS];
  logic [NUM_STREAMS-1:0] grant [NUM_DECODERS];
  logic [NUM_STREAMS-1:0] served [NUM_DECODERS];
  logic [NUM_DECODERS-1:0] take;
  logic [NUM_DECODERS-1:0] load;
  soft_pair_t             selected [NUM_DECODERS];

  // PORT STAGES
  soft_pair_t              held_pair [NUM_DECODERS][2];
  logic [3:0]              held_stream [NUM_DECODERS][2];
  logic [NUM_DECODERS-1:0] held_read;
  logic [NUM_DECODERS-1:0] held_write;
  logic [1:0]              held_count [NUM_DECODERS];
  logic [1:0]              count_next [NUM_DECODERS];
  logic [3:0]              last [NUM_DECODERS];
  logic [NUM_DECODERS-1:0] transfer;

  // TABLE
  // A pending entry is moved in while the sof pair waits at the head, which
  // costs that pair one cycle and keeps the table out of the request path.
  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_table
    assign switching[stream] = pending_valid[stream] & head_valid[stream] & head_pair[stream].sof;
    assign request[stream]   = head_valid[stream] & ~switching[stream] & ~quiesce;
    assign drain[stream]     = request[stream] & (route[stream] >= 3'(NUM_DECODERS));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route[stream]         <= reset_entry(stream);
        pending_route[stream] <= DECODER_NONE;
        pending_valid[stream] <= 1'b0;
      end else begin
        if (switching[stream]) begin
          route[stream] <= pending_route[stream];
        end
        if (table_write & (table_stream == 4'(stream))) begin
          pending_route[stream] <= table_decoder;
          pending_valid[stream] <= 1'b1;
        end else if (switching[stream]) begin
          pending_valid[stream] <= 1'b0;
        end
      end
    end
  end

  // ARBITRATION AND CROSSBAR
  for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_decoder
    for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_candidate
      assign candidate[decoder][stream] = request[stream] & (route[stream] == 3'(decoder));
    end

    // The round-robin pointer resets to 11, so that stream 0 is served first.
    // A pair is loaded while the decoder's stage has room, which its count
    // shows from a flop, so vdK_ready reaches only the count, the read
    // pointer and vdK_valid. A stalled decoder holds a second pair, and the
    // stage still passes one pair a cycle once it takes again.
    assign grant[decoder]    = round_robin(candidate[decoder], last[decoder]);
    assign take[decoder]     = held_count[decoder] != 2'd2;
    assign load[decoder]     = (candidate[decoder] != '0) & take[decoder];
    assign served[decoder]   = take[decoder] ? grant[decoder] : '0;
    assign transfer[decoder] = vd_valid[decoder] & vd_ready[decoder];

    always_comb begin
      selected[decoder] = '0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        selected[decoder] = selected[decoder] | (grant[decoder][stream] ? head_pair[stream] : '0);
      end
    end

    assign count_next[decoder] = held_count[decoder] + 2'(load[decoder]) - 2'(transfer[decoder]);

    // PORT STAGE
    // valid is withdrawn while quiesce is high and the pairs stay, so the
    // same pair is offered again once the switch is over.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count[decoder] <= '0;
        held_read[decoder]  <= 1'b0;
        held_write[decoder] <= 1'b0;
        vd_valid[decoder]   <= 1'b0;
        last[decoder]       <= 4'(NUM_STREAMS - 1);
      end else begin
        held_count[decoder] <= count_next[decoder];
        held_read[decoder]  <= held_read[decoder] ^ transfer[decoder];
        held_write[decoder] <= held_write[decoder] ^ load[decoder];
        vd_valid[decoder]   <= (count_next[decoder] != 2'd0) & ~quiesce;
        if (load[decoder]) begin
          last[decoder] <= encode(grant[decoder]);
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_pair[decoder][slot]   <= '0;
          held_stream[decoder][slot] <= '0;
        end else if (load[decoder] & (held_write[decoder] == 1'(slot))) begin
          held_pair[decoder][slot]   <= selected[decoder];
          held_stream[decoder][slot] <= encode(grant[decoder]);
        end
      end
    end

    assign vd_data[decoder]   = held_pair[decoder][held_read[decoder]].data;
    assign vd_erase[decoder]  = held_pair[decoder][held_read[decoder]].erase;
    assign vd_sof[decoder]    = held_pair[decoder][held_read[decoder]].sof;
    assign vd_stream[decoder] = held_stream[decoder][held_read[decoder]];
  end

  // POPS
  always_comb begin
    pop = drain;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      pop = pop | served[decoder];
    end
  end

endmodule
