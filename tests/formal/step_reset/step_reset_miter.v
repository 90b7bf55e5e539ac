// Layer store geometry step register with and without its reset, feeding the region sizer.
module step_reset_miter (
  input         clk,
  input         rst_n,
  input         swap,
  input  [11:0] nseg,
  input  [8:0]  lanes,
  input  [71:0] set_step
);

  reg        init;
  reg [71:0] step_kept;
  reg [71:0] step_lost;

  // INIT AND STEP
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) init <= 1'b1;
    else init <= swap;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) step_kept <= 72'd0;
    else if (init) step_kept <= set_step;
  end

  // The known bad input keeps the start value for good, which the region must then read.
  always @(posedge clk) begin
`ifndef STEP_NEVER_LOADED
    if (init) step_lost <= set_step;
`endif
  end

  // REGION
  wire        busy;
  wire [2:0]  placing_any;
  wire [17:0] lane_set;
  wire [32:0] lane_start;
  wire [197:0] lane_base;
  wire [32:0] layer_end;

  ldm_region u_region (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (init),
    .nseg        (nseg),
    .lanes       (lanes),
    .step        (step_kept),
    .busy        (busy),
    .placing_any (placing_any),
    .lane_set    (lane_set),
    .lane_start  (lane_start),
    .lane_base   (lane_base),
    .layer_end   (layer_end)
  );

  // PROPERTIES
  // Both registers hold the same start value. The region reads a lane's step only while that lane is placed,
  // so equal steps there give equal outputs in every cycle. The second assertion makes the first inductive.
  always @(*) begin
    if ($initstate) assume (step_kept == step_lost);
  end

  genvar lane;
  generate
    for (lane = 0; lane < 18; lane = lane + 1) begin : g_lane
      always @(*) begin
        if (lane_set[lane]) assert (step_kept[4 * lane +: 4] == step_lost[4 * lane +: 4]);
      end
    end
  endgenerate

  always @(*) begin
    if (step_kept != step_lost) assert (init && lane_set == 18'd0);
  end

endmodule
