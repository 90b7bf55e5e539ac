// Clock switch sequencer for the five core_clk muxes, running on smp_clk.
module ldm_clk_seq (
  input  logic       smp_clk,
  input  logic       sys_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       sw_req,        // from core_clk, asynchronous
  input  logic       sw_target,     // 1 = full-seg, held while sw_req is high
  output logic       sw_ack,
  output logic       clk_sel,
  input  logic [9:0] mux_ack,       // clk_ack of the five muxes, asynchronous
  output logic       nbr_clk_sel,
  input  logic [1:0] nbr_clk_ack,   // equalizer, Viterbi pool, asynchronous
  output logic       sys_clk_req,
  output logic       ports_open     // every acknowledge reports clk_sel
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_TARGET,
    SEQ_SYS_CLK_WAIT,
    SEQ_ACK_WAIT,
    SEQ_DONE
  } seq_state_t;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  logic       sys_rst_n;
  logic       smp_rst_n;
  logic [3:0] sys_count_gray;
  logic [3:0] sys_count_next;
  logic [3:0] sys_count_seen_gray;
  logic [3:0] sys_count_now;
  logic [3:0] sys_count_last;
  logic [3:0] sys_count_step;
  logic [4:0] sys_edges;
  logic [4:0] sys_edges_sum;
  logic       sys_clk_running;
  logic       request;
  logic [9:0] mux_ack_seen;
  logic [1:0] nbr_ack_seen;
  logic       acks_match;
  logic       target_full;
  seq_state_t state;

  // RESETS
  ldm_rst_sync u_sys_rst (
    .clk       (sys_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sys_rst_n)
  );

  ldm_rst_sync u_smp_rst (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // SYS_CLK EDGE COUNTER
  assign sys_count_next = gray_to_binary(sys_count_gray) + 4'd1;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_count_gray <= 4'd0;
    end else begin
      sys_count_gray <= sys_count_next ^ (sys_count_next >> 1);
    end
  end

  // SYS_CLK DETECTOR
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_count_sync
    ldm_sync u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (sys_count_gray[bit_index]),
      .q     (sys_count_seen_gray[bit_index])
    );
  end

  assign sys_count_now = gray_to_binary(sys_count_seen_gray);
  assign sys_count_step = sys_count_now - sys_count_last;
  assign sys_edges_sum = sys_edges + {1'b0, sys_count_step};
  assign sys_clk_running = sys_edges[4];

  // The edge count restarts whenever an smp_clk cycle passes without a
  // sys_clk edge, so only 16 consecutive edges let the switch go on.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sys_count_last <= 4'd0;
      sys_edges      <= 5'd0;
    end else begin
      sys_count_last <= sys_count_now;
      if (state != SEQ_SYS_CLK_WAIT || sys_count_step == 4'd0) begin
        sys_edges <= 5'd0;
      end else if (sys_edges_sum[4]) begin
        sys_edges <= 5'd16;
      end else begin
        sys_edges <= sys_edges_sum;
      end
    end
  end

  // REQUEST AND ACKNOWLEDGE SYNCHRONIZERS
  ldm_sync u_req_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (sw_req),
    .q     (request)
  );

  for (genvar ack_index = 0; ack_index < 10; ack_index++) begin : g_mux_ack_sync
    ldm_sync u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (mux_ack[ack_index]),
      .q     (mux_ack_seen[ack_index])
    );
  end

  for (genvar ack_index = 0; ack_index < 2; ack_index++) begin : g_nbr_ack_sync
    ldm_sync u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (nbr_clk_ack[ack_index]),
      .q     (nbr_ack_seen[ack_index])
    );
  end

  // The synchronizers reset to 0, and nbr_ack_seen then reads as a match for
  // clk_sel = 0 before it holds a sample of the pins. The muxes' smp gate
  // flags must read 1, so no match is seen before every synchronizer here has
  // sampled its pin.
  assign acks_match = (mux_ack_seen == {5{clk_sel, ~clk_sel}})
                    && (nbr_ack_seen == {2{clk_sel}});

  // SEQUENCE
  // sw_target is captured only once the synchronized request is seen, so
  // it has been stable for at least two smp_clk cycles.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      state       <= SEQ_IDLE;
      target_full <= 1'b0;
      clk_sel     <= 1'b0;
      sys_clk_req <= 1'b0;
      sw_ack      <= 1'b0;
      ports_open  <= 1'b0;
    end else begin
      ports_open <= acks_match;
      case (state)
        // A request waits until the acknowledges report the present clk_sel,
        // so that no switch ends on acknowledges left from before a reset.
        SEQ_IDLE: begin
          if (request && acks_match) begin
            target_full <= sw_target;
            state       <= SEQ_TARGET;
          end
        end
        SEQ_TARGET: begin
          if (target_full) begin
            sys_clk_req <= 1'b1;
            state       <= SEQ_SYS_CLK_WAIT;
          end else begin
            clk_sel <= 1'b0;
            state   <= SEQ_ACK_WAIT;
          end
        end
        SEQ_SYS_CLK_WAIT: begin
          if (sys_clk_running) begin
            clk_sel <= 1'b1;
            state   <= SEQ_ACK_WAIT;
          end
        end
        SEQ_ACK_WAIT: begin
          if (acks_match) begin
            if (!clk_sel) begin
              sys_clk_req <= 1'b0;
            end
            sw_ack <= 1'b1;
            state  <= SEQ_DONE;
          end
        end
        SEQ_DONE: begin
          if (!request) begin
            sw_ack <= 1'b0;
            state  <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign nbr_clk_sel = clk_sel;

endmodule
