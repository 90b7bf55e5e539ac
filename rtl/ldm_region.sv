// Bounds of the eighteen lane rings in the three banks, sized from the current parameter set.
module ldm_region (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [2:0][3:0]       nseg,
  input  logic [2:0][2:0]       lanes,
  input  logic [2:0][5:0][3:0]  step,
  output logic                  busy,
  output logic [2:0]           placing_any, // a lane of the layer is placed in this cycle
  output logic [17:0]           lane_set,    // the lane's ring begins at lane_start of its layer
  output logic [2:0][10:0]      lane_start,
  output logic [17:0][10:0]     lane_base,
  output logic [2:0][10:0]      layer_end
);

  // Layer L gets Q = floor(1536 * nseg / U) words per lane on average, where U
  // is the sum of nseg * lanes over the layers. Lane k of the layer holds
  // Q - 4 + step[k] words, and the steps of every modulation add up to four
  // words per lane, so a layer takes exactly lanes * Q words and a set with
  // one layer fills all 1,536. Lanes lie in descending order from the layer
  // base, so that lane lanes-1, the first to complete a word, is placed first.

  logic [4:0]       count;
  logic [8:0]       total;
  logic [2:0][8:0]  remainder;
  logic [2:0][9:0]  quotient;
  logic [2:0][10:0] cursor;
  logic [2:0][5:0]  placing;       // one-hot lane placed in this cycle
  logic [2:0][12:0] layer_words;

  // Products by a lane count of 2, 4 or 6.
  function automatic logic [12:0] by_lanes(input logic [9:0] value, input logic [2:0] lane_count);
    logic [12:0] twice;
    twice = {2'd0, value, 1'b0};
    case (lane_count)
      3'd2:    return twice;
      3'd4:    return {twice[11:0], 1'b0};
      default: return {twice[11:0], 1'b0} + twice;
    endcase
  endfunction

  // SEQUENCE
  // count 1 to 5: division, two quotient bits a cycle
  // count 6: layer bases
  // count 7 to 12: lane bases, one lane of every layer a cycle
  // A layer completes its first word at its 16th carrier, 16 cycles after
  // the start at the earliest, so its rings are in place before any store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd1;
    end else if (count == 5'd12) begin
      count <= 5'd0;
    end else if (count != 5'd0) begin
      count <= count + 5'd1;
    end
  end

  assign busy = (count != 5'd0) | start;

  always_comb begin
    total = '0;
    for (int layer = 0; layer < 3; layer++) begin
      total = total + 9'(by_lanes(10'(nseg[layer]), lanes[layer]));
    end
  end

  for (genvar layer = 0; layer < 3; layer++) begin : g_layer
    logic [9:0]  trial_a;
    logic [10:0] diff_a;
    logic [9:0]  rest_a;
    logic [9:0]  trial_b;
    logic [10:0] diff_b;
    logic [9:0]  rest_b;
    logic [3:0]  placed_step;

    // DIVISION
    // The first step takes the remainder unshifted: 3 * nseg is below 2 * U,
    // so the integer part of 3 * nseg / U is one bit. A step subtracts U and
    // keeps the difference unless it borrows.
    assign trial_a = (count == 5'd1) ? {1'b0, remainder[layer]} : {remainder[layer], 1'b0};
    assign diff_a  = {1'b0, trial_a} - {2'b0, total};
    assign rest_a  = diff_a[10] ? trial_a : diff_a[9:0];
    assign trial_b = {rest_a[8:0], 1'b0};
    assign diff_b  = {1'b0, trial_b} - {2'b0, total};
    assign rest_b  = diff_b[10] ? trial_b : diff_b[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[layer] <= '0;
        quotient[layer]  <= '0;
      end else if (start) begin
        remainder[layer] <= 9'(nseg[layer]) * 9'd3;
        quotient[layer]  <= '0;
      end else if (count >= 5'd1 && count <= 5'd5) begin
        remainder[layer] <= rest_b[8:0];
        quotient[layer]  <= {quotient[layer][7:0], ~diff_a[10], ~diff_b[10]};
      end
    end

    assign layer_words[layer] = (nseg[layer] == 4'd0) ? 13'd0 : by_lanes(quotient[layer], lanes[layer]);

    // LANE BASES
    always_comb begin
      placed_step = 4'd0;
      for (int lane = 0; lane < 6; lane++) begin
        if (placing[layer][lane]) begin
          placed_step = step[layer][lane];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cursor[layer]    <= '0;
        placing[layer]   <= '0;
        layer_end[layer] <= '0;
      end else if (count == 5'd6) begin
        placing[layer] <= 6'd1 << (lanes[layer] - 3'd1);
        if (layer == 0) begin
          cursor[layer] <= '0;
        end else if (layer == 1) begin
          cursor[layer] <= layer_words[0][10:0];
        end else begin
          cursor[layer] <= layer_words[0][10:0] + layer_words[1][10:0];
        end
      end else if (placing[layer] != 6'd0) begin
        placing[layer] <= placing[layer] >> 1;
        cursor[layer]  <= cursor[layer] + 11'(quotient[layer] - 10'd4) + 11'(placed_step);
        if (placing[layer][0]) begin
          layer_end[layer] <= cursor[layer] + 11'(quotient[layer] - 10'd4) + 11'(placed_step);
        end
      end
    end

    assign lane_start[layer]        = cursor[layer];
    assign lane_set[6 * layer +: 6] = placing[layer];
    assign placing_any[layer]       = placing[layer] != 6'd0;

    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_base[6 * layer + lane] <= '0;
        end else if (placing[layer][lane]) begin
          lane_base[6 * layer + lane] <= cursor[layer];
        end
      end
    end
  end

endmodule
