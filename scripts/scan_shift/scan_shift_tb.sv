`timescale 1ps/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_OVERLAP = 64;
  localparam time PERIOD = 40000;   // scan_clk, 25 MHz

  logic scan_clk = 1'b0;
  logic clock_on = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  bit sent [WIDTH][MAX_CYCLES];
  bit seen [WIDTH][MAX_CYCLES];

  int first_chain;
  int chains;
  int cycles;
  int seed;
  int errors = 0;

  // DUT
`ifdef PARTITION
  // sys_clk and smp_clk of a partition carry scan_clk in shift mode.
  ldm_channel dut (
    .sys_clk   (scan_clk),
    .smp_clk   (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  passaic_ldm dut (
    .scan_clk  (scan_clk),
    .sys_clk   (1'b0),
    .smp_clk   (1'b0),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) scan_clk = clock_on & ~scan_clk;

  // PATTERN
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  function automatic int measured_depth(int chain);
    for (int depth = 1; depth <= cycles - MIN_OVERLAP; depth++) begin
      bit match = 1'b1;
      for (int t = 0; t < cycles && match; t++) begin
        if (t < depth) begin
          match = seen[chain][t] == 1'b0;
        end else begin
          match = seen[chain][t] == sent[chain][t - depth];
        end
      end
      if (match) begin
        return depth;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [WIDTH];

    if (!$value$plusargs("first_chain=%d", first_chain) || !$value$plusargs("chains=%d", chains)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_SHIFT FAIL: +first_chain, +chains and +cycles are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (cycles > MAX_CYCLES || first_chain + chains > WIDTH) begin
      $display("SCAN_SHIFT FAIL: %0d cycles on chains %0d to %0d do not fit the bench", cycles, first_chain,
               first_chain + chains - 1);
      $finish;
    end

    // RESET
    // rst_n acts at once in test mode, so the chains must read zero before the first clock edge. It falls
    // after time zero because the flop models clear on its edge.
    #(PERIOD / 8) rst_n = 1'b0;
    #(PERIOD / 8);
    for (int chain = first_chain; chain < first_chain + chains; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("chain %0d: scan_out is %b in reset before any clock edge", chain, scan_out[chain]);
        errors++;
      end
    end
    clock_on = 1'b1;
    repeat (4) @(negedge scan_clk);
    #(PERIOD / 4) rst_n = 1'b1;

    // SHIFT
    for (int chain = first_chain; chain < first_chain + chains; chain++) begin
      state[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1)) ^ seed;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = first_chain; chain < first_chain + chains; chain++) begin
        state[chain] = lfsr_next(state[chain]);
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 2 - 1000);
      for (int chain = first_chain; chain < first_chain + chains; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
    end

    // DEPTHS
    for (int chain = first_chain; chain < first_chain + chains; chain++) begin
      $display("SCAN_DEPTH %0d %0d", chain, measured_depth(chain));
    end
    if (errors == 0) begin
      $display("SCAN_BENCH DONE");
    end else begin
      $display("SCAN_BENCH ERRORS");
    end
    $finish;
  end

endmodule
