// Configuration packet decoder: collects each partition's packet and serves complete packets in turn.
module ldm_cfg_dec
  import ldm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [NUM_CHANNELS-1:0]      cfg_valid,
  input  logic [NUM_CHANNELS-1:0][7:0] cfg_data,
  input  logic [NUM_CHANNELS-1:0]      cfg_last,
  output logic [NUM_CHANNELS-1:0]      cfg_ready,
  output logic [7:0]                   par_data,     // shared by the four links
  output logic                         par_last,
  output logic [NUM_CHANNELS-1:0]      par_valid,
  output logic [NUM_CHANNELS-1:0]      par_done,

  output logic                         quiesce,

  output logic                         table_write,
  output logic [3:0]                   table_stream,
  output logic [2:0]                   table_decoder,

  output logic                         sw_req,
  output logic                         sw_target,
  input  logic                         sw_ack
);

  typedef enum logic [2:0] {
    DEC_IDLE,
    DEC_EXECUTE,
    DEC_SEND,
    DEC_ASSIGN,
    DEC_DONE,
    DEC_QUIESCE,
    DEC_REQUEST
  } dec_state_t;

  function automatic logic [1:0] pick_channel(input logic [NUM_CHANNELS-1:0] waiting,
                                              input logic [1:0]              last);
    logic [1:0] choice;
    choice = last;
    for (int step = NUM_CHANNELS; step >= 1; step--) begin
      if (waiting[2'(last + 2'(step))]) begin
        choice = 2'(last + 2'(step));
      end
    end
    return choice;
  endfunction

  function automatic logic [3:0] encode(input logic [NUM_STREAMS-1:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      index = index | (onehot[stream] ? 4'(stream) : 4'd0);
    end
    return index;
  endfunction

  // LINK INPUT REGISTERS
  logic [NUM_CHANNELS-1:0]      byte_valid;
  logic [NUM_CHANNELS-1:0][7:0] byte_data;
  logic [NUM_CHANNELS-1:0]      byte_last;

  // PACKET STORES
  logic [NUM_CHANNELS-1:0]      packet_open;        // header taken, last byte still to come
  logic [NUM_CHANNELS-1:0]      packet_complete;
  logic [NUM_CHANNELS-1:0]      packet_release;
  logic [7:0]                   header [NUM_CHANNELS];
  logic [3:0]                   byte_index [NUM_CHANNELS];
  logic [7:0]                   payload [NUM_CHANNELS][7];
  logic [NUM_STREAMS-1:0]       entry_valid [NUM_CHANNELS];
  logic [2:0]                   entry_decoder [NUM_CHANNELS][NUM_STREAMS];

  // SERVICE
  dec_state_t             state;
  logic [1:0]             selected;
  logic [1:0]             chosen;
  logic [3:0]             packet_type;
  logic [3:0]             packet_length;
  logic [2:0]             send_index;
  logic [3:0]             wait_count;
  logic [NUM_STREAMS-1:0] entries_left;
  logic [NUM_STREAMS-1:0] entry_next;
  logic [3:0]             entry_stream;
  logic [2:0]             entry_target;
  logic                   full_seg;
  logic                   ack_seen;
  logic                   send_param;
  logic                   switch_needed;
  logic                   assign_entries;

  // LINK INPUT REGISTERS AND PACKET STORES
  // A partition sends no byte between its packet's last byte and par_done,
  // so a store is never written while its packet waits or is served.
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_link
    logic       header_byte;
    logic       complete_next;
    logic [3:0] byte_stream;

    assign header_byte             = byte_valid[channel] & ~packet_open[channel];
    assign complete_next           = packet_complete[channel] ? ~packet_release[channel]
                                                              : byte_valid[channel] & byte_last[channel];
    assign byte_stream             = byte_data[channel][7:4];
    assign packet_release[channel] = (state == DEC_DONE) & (selected == 2'(channel));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_valid[channel] <= 1'b0;
        byte_data[channel]  <= 8'd0;
        byte_last[channel]  <= 1'b0;
      end else begin
        byte_valid[channel] <= cfg_valid[channel];
        if (cfg_valid[channel]) begin
          byte_data[channel] <= cfg_data[channel];
          byte_last[channel] <= cfg_last[channel];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_open[channel]     <= 1'b0;
        packet_complete[channel] <= 1'b0;
        cfg_ready[channel]       <= 1'b0;
        header[channel]          <= 8'd0;
        byte_index[channel]      <= 4'd0;
      end else begin
        if (byte_valid[channel]) begin
          packet_open[channel] <= ~byte_last[channel];
          byte_index[channel]  <= header_byte ? 4'd0 : byte_index[channel] + 4'd1;
        end
        if (header_byte) begin
          header[channel] <= byte_data[channel];
        end
        packet_complete[channel] <= complete_next;
        cfg_ready[channel]       <= ~complete_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 0; index < 7; index++) begin
          payload[channel][index] <= 8'd0;
        end
      end else if (byte_valid[channel] & ~header_byte & (byte_index[channel] < 4'd7)) begin
        payload[channel][3'(byte_index[channel])] <= byte_data[channel];
      end
    end

    // A later entry for the same stream overwrites the earlier one here, so
    // each stream reaches the allocator at most once per packet.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[channel] <= '0;
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
          entry_decoder[channel][stream] <= 3'd0;
        end
      end else if (header_byte) begin
        entry_valid[channel] <= '0;
      end else if (byte_valid[channel] & (header[channel][7:4] == PACKET_ASSIGN)
                   & (byte_stream < 4'(NUM_STREAMS))) begin
        entry_valid[channel][byte_stream]   <= 1'b1;
        entry_decoder[channel][byte_stream] <= byte_data[channel][2:0];
      end
    end
  end

  // SELECTED PACKET
  assign chosen        = pick_channel(packet_complete, selected);
  assign packet_type   = header[selected][7:4];
  assign packet_length = header[selected][3:0];

  assign send_param = ((packet_type == PACKET_TMCC) & (packet_length == LENGTH_TMCC))
                    | ((packet_type == PACKET_SCALE) & (packet_length == LENGTH_SCALE));
  assign switch_needed = (packet_type == PACKET_RATE) & (packet_length == LENGTH_RATE)
                       & (payload[selected][0][0] != full_seg);
  assign assign_entries = (packet_type == PACKET_ASSIGN) & (entry_valid[selected] != '0);

  assign entry_next   = entries_left & (~entries_left + 1'b1);
  assign entry_stream = encode(entry_next);

  always_comb begin
    entry_target = 3'd0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      entry_target = entry_target | (entry_next[stream] ? entry_decoder[selected][stream] : 3'd0);
    end
  end

  // SEQUENCER ACKNOWLEDGE
  ldm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sw_ack),
    .q     (ack_seen)
  );

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DEC_IDLE;
      selected      <= 2'd0;
      send_index    <= 3'd0;
      wait_count    <= 4'd0;
      entries_left  <= '0;
      full_seg      <= 1'b0;
      quiesce       <= 1'b0;
      sw_req        <= 1'b0;
      sw_target     <= 1'b0;
      par_data      <= 8'd0;
      par_last      <= 1'b0;
      par_valid     <= '0;
      par_done      <= '0;
      table_write   <= 1'b0;
      table_stream  <= 4'd0;
      table_decoder <= 3'd0;
    end else begin
      par_valid   <= '0;
      par_done    <= '0;
      table_write <= 1'b0;
      case (state)
        DEC_IDLE: begin
          if (packet_complete != '0) begin
            selected <= chosen;
            state    <= DEC_EXECUTE;
          end
        end
        DEC_EXECUTE: begin
          send_index   <= 3'd0;
          wait_count   <= 4'(QUIESCE_WAIT - 1);
          entries_left <= entry_valid[selected];
          if (send_param) begin
            state <= DEC_SEND;
          end else if (switch_needed) begin
            quiesce <= 1'b1;
            state   <= DEC_QUIESCE;
          end else if (assign_entries) begin
            state <= DEC_ASSIGN;
          end else begin
            state <= DEC_DONE;
          end
        end
        DEC_SEND: begin
          par_valid[selected] <= 1'b1;
          par_data            <= (send_index == 3'd0) ? header[selected] : payload[selected][3'(send_index - 3'd1)];
          par_last            <= (send_index == packet_length[2:0]);
          send_index          <= send_index + 3'd1;
          if (send_index == packet_length[2:0]) begin
            state <= DEC_DONE;
          end
        end
        // Entries go out in stream order, one a cycle, and the last one is
        // in the pending table at the edge that raises par_done.
        DEC_ASSIGN: begin
          table_write   <= 1'b1;
          table_stream  <= entry_stream;
          table_decoder <= entry_target;
          entries_left  <= entries_left & ~entry_next;
          if ((entries_left & ~entry_next) == '0) begin
            state <= DEC_DONE;
          end
        end
        DEC_DONE: begin
          par_done[selected] <= 1'b1;
          state              <= DEC_IDLE;
        end
        // A new request waits for the acknowledge of the last switch to
        // fall, so the handshake stays four-phase.
        DEC_QUIESCE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!ack_seen) begin
            sw_req    <= 1'b1;
            sw_target <= payload[selected][0][0];
            state     <= DEC_REQUEST;
          end
        end
        DEC_REQUEST: begin
          if (ack_seen) begin
            sw_req   <= 1'b0;
            quiesce  <= 1'b0;
            full_seg <= sw_target;
            state    <= DEC_DONE;
          end
        end
        default: begin
          state <= DEC_IDLE;
        end
      endcase
    end
  end

endmodule
