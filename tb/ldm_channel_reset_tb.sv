module ldm_channel_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_MIN   = 123.1;

  logic       scan_clk;
  bit         clock_run;
  logic       rst_n;
  logic       test_mode;
  logic       clk_sel;
  logic [1:0] clk_ack;
  logic [3:0] scan_out;
  logic       in_ready;
  logic       err;
  logic [7:0] cfg_data;
  logic       cfg_last;
  logic       cfg_valid;
  logic [2:0][7:0] out_data;
  logic [2:0][1:0] out_erase;
  logic [2:0]      out_sof;
  logic [2:0]      out_valid;
  int         failures;

  // In capture the block's entry puts scan_clk on both source pins.
  ldm_channel dut (
    .sys_clk      (scan_clk),
    .smp_clk      (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .clk_sel      (clk_sel),
    .clk_ack      (clk_ack),
    .quiesce      (1'b0),
    .in_i         (10'd0),
    .in_q         (10'd0),
    .in_csi       (6'd0),
    .in_seg       (4'd0),
    .in_sof       (1'b0),
    .in_cfg       (1'b0),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .err          (err),
    .cfg_data     (cfg_data),
    .cfg_last     (cfg_last),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (1'b1),
    .par_data     (8'd0),
    .par_last     (1'b0),
    .par_valid    (1'b0),
    .par_done     (1'b0),
    .out_a_data   (out_data[0]),
    .out_a_erase  (out_erase[0]),
    .out_a_sof    (out_sof[0]),
    .out_a_valid  (out_valid[0]),
    .out_a_credit (1'b0),
    .out_b_data   (out_data[1]),
    .out_b_erase  (out_erase[1]),
    .out_b_sof    (out_sof[1]),
    .out_b_valid  (out_valid[1]),
    .out_b_credit (1'b0),
    .out_c_data   (out_data[2]),
    .out_c_erase  (out_erase[2]),
    .out_c_sof    (out_sof[2]),
    .out_c_valid  (out_valid[2]),
    .out_c_credit (1'b0)
  );

  // CLOCK
  // The clock stops low after the high phase in progress.
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (clock_run || scan_clk) scan_clk = ~scan_clk;
    end
  end

  function automatic void check_ack(logic [1:0] expected, string when);
    if (clk_ack !== expected) begin
      $display("BENCH FAIL: clk_ack %b %s, expected %b (%0.3f ns)", clk_ack, when, expected, $realtime);
      failures++;
    end
  endfunction

  task automatic edges(int count);
    repeat (count) @(posedge scan_clk);
    #1.0;
  endtask

  // FUNCTIONAL RESET
  // Outside test mode the reset reaches each source's side through its synchronizer, which asserts at once, so
  // both gates close and both flags read 0 for as long as rst_n is low, even with the clocks running.
  task automatic functional_reset();
    test_mode = 1'b0;
    clk_sel = 1'b0;
    clock_run = 1'b1;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    edges(12);
    check_ack(2'b01, "in partial reception after the release");
    rst_n = 1'b0;
    #1.0;
    check_ack(2'b00, "in a functional reset");
    edges(4);
    check_ack(2'b00, "in a functional reset with the clock running");
    rst_n = 1'b1;
    edges(12);
    check_ack(2'b01, "after the functional reset");
  endtask

  // MAIN
  // Capture with both sources on scan_clk: the mux goes to sys_clk, so the smp side's copy of the sys gate
  // flag is high. The clock stops, and a reset comes and goes. Every register must then be at its reset
  // value, so the first edge opens the smp gate and nothing else.
  initial begin
    string test;
    failures = 0;
    if (!$value$plusargs("test=%s", test)) test = "capture_reset";
    if (test == "functional_reset") begin
      functional_reset();
      if (failures == 0) $display("BENCH PASS");
      $finish;
    end
    test_mode = 1'b1;
    clk_sel = 1'b0;
    clock_run = 1'b1;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    edges(1);
    check_ack(2'b01, "at the first edge after the first reset");

    clk_sel = 1'b1;
    edges(12);
    check_ack(2'b10, "after the switch to sys_clk");

    clock_run = 1'b0;
    @(negedge scan_clk);
    #(SCAN_PERIOD);
    rst_n = 1'b0;
    clk_sel = 1'b0;
    #1.0;
    check_ack(2'b00, "in reset");
    #(RESET_MIN);
    rst_n = 1'b1;
    #1.0;
    check_ack(2'b00, "at the release with the clock stopped");
    clock_run = 1'b1;
    edges(1);
    check_ack(2'b01, "at the first edge after the release");
    edges(12);
    check_ack(2'b01, "after the release");
    if (in_ready !== 1'b1) begin
      $display("BENCH FAIL: in_ready %b after the release", in_ready);
      failures++;
    end

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
