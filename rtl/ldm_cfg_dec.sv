// Configuration packet decoder: one packet at a time from the four partitions.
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
    DEC_PAYLOAD,
    DEC_EXECUTE,
    DEC_SEND,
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

  // LINK INPUT REGISTERS
  logic [NUM_CHANNELS-1:0]      byte_valid;
  logic [NUM_CHANNELS-1:0][7:0] byte_data;
  logic [NUM_CHANNELS-1:0]      byte_last;
  logic [NUM_CHANNELS-1:0]      header_waiting;

  // PACKET
  dec_state_t  state;
  logic [1:0]  selected;
  logic [1:0]  chosen;
  logic [3:0]  packet_type;
  logic [3:0]  packet_length;
  logic [3:0]  payload_index;
  logic [7:0]  payload [7];
  logic [2:0]  send_index;
  logic [3:0]  wait_count;
  logic        full_seg;
  logic        ack_seen;
  logic        payload_byte;
  logic [7:0]  current_byte;
  logic        current_last;
  logic        send_param;
  logic        switch_needed;

  // LINK INPUT REGISTERS
  // A header waits here until its packet is served. The partition sends
  // nothing more before cfg_ready, so the byte cannot be overwritten.
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_valid[channel]     <= 1'b0;
        byte_data[channel]      <= 8'd0;
        byte_last[channel]      <= 1'b0;
        header_waiting[channel] <= 1'b0;
      end else begin
        byte_valid[channel] <= cfg_valid[channel];
        if (cfg_valid[channel]) begin
          byte_data[channel] <= cfg_data[channel];
          byte_last[channel] <= cfg_last[channel];
        end
        if (byte_valid[channel] & ~cfg_ready[channel]) begin
          header_waiting[channel] <= 1'b1;
        end else if ((state == DEC_IDLE) & (chosen == 2'(channel))) begin
          header_waiting[channel] <= 1'b0;
        end
      end
    end
  end

  assign chosen       = pick_channel(header_waiting, selected);
  assign current_byte = byte_data[selected];
  assign current_last = byte_last[selected];
  assign payload_byte = (state == DEC_PAYLOAD) & byte_valid[selected];

  // DECODER ASSIGNMENT
  assign table_write   = payload_byte & (packet_type == PACKET_ASSIGN) & (current_byte[7:4] < 4'(NUM_STREAMS));
  assign table_stream  = current_byte[7:4];
  assign table_decoder = current_byte[2:0];

  // SEQUENCER ACKNOWLEDGE
  ldm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sw_ack),
    .q     (ack_seen)
  );

  assign send_param = ((packet_type == PACKET_TMCC) & (packet_length == LENGTH_TMCC))
                    | ((packet_type == PACKET_SCALE) & (packet_length == LENGTH_SCALE));
  assign switch_needed = (packet_type == PACKET_RATE) & (packet_length == LENGTH_RATE)
                       & (payload[0][0] != full_seg);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DEC_IDLE;
      selected      <= 2'd0;
      packet_type   <= 4'd0;
      packet_length <= 4'd0;
      payload_index <= 4'd0;
      send_index    <= 3'd0;
      wait_count    <= 4'd0;
      full_seg      <= 1'b0;
      cfg_ready     <= '0;
      quiesce       <= 1'b0;
      sw_req        <= 1'b0;
      sw_target     <= 1'b0;
      par_data      <= 8'd0;
      par_last      <= 1'b0;
      par_valid     <= '0;
      par_done      <= '0;
    end else begin
      par_valid <= '0;
      par_done  <= '0;
      case (state)
        DEC_IDLE: begin
          if (header_waiting != '0) begin
            selected      <= chosen;
            packet_type   <= byte_data[chosen][7:4];
            packet_length <= byte_data[chosen][3:0];
            payload_index <= 4'd0;
            if (byte_last[chosen]) begin
              state <= DEC_EXECUTE;
            end else begin
              cfg_ready[chosen] <= 1'b1;
              state             <= DEC_PAYLOAD;
            end
          end
        end
        DEC_PAYLOAD: begin
          if (byte_valid[selected]) begin
            payload_index <= payload_index + 4'd1;
            if (current_last) begin
              cfg_ready[selected] <= 1'b0;
              state               <= DEC_EXECUTE;
            end
          end
        end
        DEC_EXECUTE: begin
          send_index <= 3'd0;
          wait_count <= 4'(QUIESCE_WAIT - 1);
          if (send_param) begin
            state <= DEC_SEND;
          end else if (switch_needed) begin
            quiesce <= 1'b1;
            state   <= DEC_QUIESCE;
          end else begin
            state <= DEC_DONE;
          end
        end
        DEC_SEND: begin
          par_valid[selected] <= 1'b1;
          par_data            <= (send_index == 3'd0) ? {packet_type, packet_length} : payload[3'(send_index - 3'd1)];
          par_last            <= (send_index == packet_length[2:0]);
          send_index          <= send_index + 3'd1;
          if (send_index == packet_length[2:0]) begin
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
            sw_target <= payload[0][0];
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

  // PAYLOAD BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 7; index++) begin
        payload[index] <= 8'd0;
      end
    end else if (payload_byte & (payload_index < 4'd7)) begin
      payload[3'(payload_index)] <= current_byte;
    end
  end

endmodule
