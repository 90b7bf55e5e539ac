// CSI-weighted max-log soft demapper, three register stages that stall together.
module ldm_demapper
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [5:0]  in_csi,
  input  logic [7:0]  in_scale,
  input  logic [1:0]  in_mod,
  input  logic [1:0]  in_layer,
  input  logic        in_sof,
  output logic        empty,

  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [1:0]  dm_layer,
  output logic [23:0] dm_soft,
  output logic        dm_sof
);

  // Rounds value / 65536 to nearest (halves up) and saturates to +-7. Only
  // bits [23:15] matter, because floor((v + 2^15) / 2^16) equals
  // floor((floor(v / 2^15) + 1) / 2).
  function automatic logic [3:0] round_soft(input logic signed [23:0] value);
    logic signed [8:0] coarse;
    logic signed [8:0] rounded;
    coarse  = value[23:15];
    rounded = (coarse + 9'sd1) >>> 1;
    if (coarse > 9'sd14) begin
      return 4'sd7;
    end else if (coarse < -9'sd15) begin
      return -4'sd7;
    end else begin
      return rounded[3:0];
    end
  endfunction

  // Soft bits of one axis from product = |x| * weight. The outer 64QAM bit
  // |256 - |x|| - 128 is taken as one of two differences, chosen by the
  // sign of the inner bit, to keep a subtract out of the chain.
  function automatic logic [11:0] axis_soft(input logic [22:0] product,
                                            input logic        negative,
                                            input logic [13:0] weight,
                                            input logic [1:0]  modulation);
    logic signed [23:0] signed_product;
    logic signed [23:0] weight_128;
    logic signed [23:0] weight_256;
    logic signed [23:0] weight_384;
    logic signed [23:0] outer;
    logic signed [23:0] inner;
    logic signed [23:0] low_branch;
    logic signed [23:0] high_branch;
    logic [11:0]        bits;
    signed_product = signed'({1'b0, product});
    weight_128     = signed'({3'd0, weight, 7'd0});
    weight_256     = signed'({2'd0, weight, 8'd0});
    weight_384     = weight_256 + weight_128;
    outer          = negative ? -signed_product : signed_product;
    inner          = signed_product - ((modulation == MOD_16QAM) ? weight_128 : weight_256);
    low_branch     = weight_128 - signed_product;
    high_branch    = signed_product - weight_384;
    bits[3:0]      = round_soft(outer);
    bits[7:4]      = (modulation == MOD_QPSK) ? 4'd0 : round_soft(inner);
    bits[11:8]     = (modulation != MOD_64QAM) ? 4'd0 : round_soft(inner[23] ? low_branch : high_branch);
    return bits;
  endfunction

  // STAGE 1: weight and magnitudes
  logic        stage1_valid;
  logic [9:0]  stage1_magnitude_i;
  logic [9:0]  stage1_magnitude_q;
  logic        stage1_negative_i;
  logic        stage1_negative_q;
  logic [13:0] stage1_weight;
  logic [1:0]  stage1_mod;
  logic [1:0]  stage1_layer;
  logic        stage1_sof;

  // STAGE 2: products
  logic        stage2_valid;
  logic [22:0] stage2_product_i;
  logic [22:0] stage2_product_q;
  logic        stage2_negative_i;
  logic        stage2_negative_q;
  logic [13:0] stage2_weight;
  logic [1:0]  stage2_mod;
  logic [1:0]  stage2_layer;
  logic        stage2_sof;

  logic [11:0] soft_i;
  logic [11:0] soft_q;

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (dm_ready) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_magnitude_i <= 10'd0;
      stage1_magnitude_q <= 10'd0;
      stage1_negative_i  <= 1'b0;
      stage1_negative_q  <= 1'b0;
      stage1_weight      <= 14'd0;
      stage1_mod         <= 2'd0;
      stage1_layer       <= 2'd0;
      stage1_sof         <= 1'b0;
    end else if (dm_ready & in_valid) begin
      stage1_magnitude_i <= in_i[9] ? 10'(-in_i) : in_i;
      stage1_magnitude_q <= in_q[9] ? 10'(-in_q) : in_q;
      stage1_negative_i  <= in_i[9];
      stage1_negative_q  <= in_q[9];
      stage1_weight      <= in_csi * in_scale;
      stage1_mod         <= in_mod;
      stage1_layer       <= in_layer;
      stage1_sof         <= in_sof;
    end
  end

  // STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (dm_ready) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_product_i  <= 23'd0;
      stage2_product_q  <= 23'd0;
      stage2_negative_i <= 1'b0;
      stage2_negative_q <= 1'b0;
      stage2_weight     <= 14'd0;
      stage2_mod        <= 2'd0;
      stage2_layer      <= 2'd0;
      stage2_sof        <= 1'b0;
    end else if (dm_ready & stage1_valid) begin
      stage2_product_i  <= stage1_magnitude_i * stage1_weight;
      stage2_product_q  <= stage1_magnitude_q * stage1_weight;
      stage2_negative_i <= stage1_negative_i;
      stage2_negative_q <= stage1_negative_q;
      stage2_weight     <= stage1_weight;
      stage2_mod        <= stage1_mod;
      stage2_layer      <= stage1_layer;
      stage2_sof        <= stage1_sof;
    end
  end

  // STAGE 3: soft bits
  assign soft_i = axis_soft(stage2_product_i, stage2_negative_i, stage2_weight, stage2_mod);
  assign soft_q = axis_soft(stage2_product_q, stage2_negative_q, stage2_weight, stage2_mod);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else if (dm_ready) begin
      dm_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_layer <= 2'd0;
      dm_soft  <= 24'd0;
      dm_sof   <= 1'b0;
    end else if (dm_ready & stage2_valid) begin
      dm_layer <= stage2_layer;
      dm_soft  <= {soft_q[11:8], soft_i[11:8], soft_q[7:4], soft_i[7:4], soft_q[3:0], soft_i[3:0]};
      dm_sof   <= stage2_sof;
    end
  end

  assign empty = ~(stage1_valid | stage2_valid | dm_valid);

endmodule
