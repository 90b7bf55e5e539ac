// Page pool with its lane links kept in bank words and its free pages in a bitmap, synthesized alone to size it.
module page_pool_bank_sketch #(
  parameter int PAGES     = 189,
  parameter int LANES     = 18,
  parameter int LINK_BASE = 1512,        // first bank word of the link table
  parameter int WIDTH     = $clog2(PAGES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init,          // pool of a new set: every page free
  input  logic                        alloc,         // a lane opens a new page at its write side
  input  logic [4:0]                  alloc_lane,
  input  logic [LANES-1:0][WIDTH-1:0] head_page,
  input  logic [LANES-1:0]            head_open,
  output logic [WIDTH-1:0]            alloc_page,
  output logic                        pool_empty,
  input  logic [2:0]                  release_go,    // a layer has fetched the last word of a page
  input  logic [2:0][WIDTH-1:0]       release_page,
  input  logic [LANES-1:0]            crossing,      // the read side of the lane moves to its next page
  input  logic [LANES-1:0][WIDTH-1:0] tail_page,
  output logic [LANES-1:0][WIDTH-1:0] next_page,
  output logic [LANES-1:0]            next_valid,
  output logic                        link_go,       // bank request of the link table
  output logic                        link_write,
  output logic [10:0]                 link_address,
  output logic [63:0]                 link_wdata,
  output logic [63:0]                 link_wmask,
  input  logic                        link_grant,
  input  logic                        link_rvalid,   // read data of the granted link read, at the pins' capture register
  input  logic [63:0]                 link_rdata
);

  // FREE BITMAP
  // The lowest free page is found a cycle ahead, so that an opening page
  // takes it from a flop.
  logic [PAGES-1:0] free;
  logic [PAGES-1:0] free_after;
  logic [WIDTH-1:0] lowest;
  logic             any_free;

  always_comb begin
    free_after = free;
    if (alloc) begin
      free_after[alloc_page] = 1'b0;
    end
    for (int layer = 0; layer < 3; layer++) begin
      if (release_go[layer]) begin
        free_after[release_page[layer]] = 1'b1;
      end
    end
  end

  always_comb begin
    lowest   = '0;
    any_free = 1'b0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (free_after[page]) begin
        lowest   = WIDTH'(page);
        any_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free       <= '1;
      alloc_page <= '0;
      pool_empty <= 1'b0;
    end else if (init) begin
      free       <= '1;
      alloc_page <= '0;
      pool_empty <= 1'b0;
    end else begin
      free       <= free_after;
      alloc_page <= lowest;
      pool_empty <= ~any_free;
    end
  end

  // LINK WRITE
  // The opening lane links its new page behind its head page. The write
  // waits in a register until the bank grants it.
  logic             write_wait;
  logic [WIDTH-1:0] write_page;
  logic [WIDTH-1:0] write_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_page <= '0;
      write_link <= '0;
    end else if (init) begin
      write_wait <= 1'b0;
    end else if (alloc & head_open[alloc_lane]) begin
      write_wait <= 1'b1;
      write_page <= head_page[alloc_lane];
      write_link <= alloc_page;
    end else if (link_grant & link_write) begin
      write_wait <= 1'b0;
    end
  end

  // LINK READ
  // The lowest lane whose next page is not known reads it, one read in
  // flight at a time.
  logic             read_busy;
  logic [4:0]       read_lane;
  logic [2:0]       read_byte;
  logic             pick_go;
  logic [4:0]       pick_lane;

  always_comb begin
    pick_go   = 1'b0;
    pick_lane = 5'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (~next_valid[lane] & head_open[lane] & (tail_page[lane] != head_page[lane])) begin
        pick_go   = 1'b1;
        pick_lane = 5'(lane);
      end
    end
  end

  assign link_go      = write_wait | (pick_go & ~read_busy);
  assign link_write   = write_wait;
  assign link_address = write_wait ? 11'(LINK_BASE) + 11'(write_page[WIDTH-1:3]) : 11'(LINK_BASE) + 11'(tail_page[pick_lane][WIDTH-1:3]);
  assign link_wdata   = {8{{(8 - WIDTH){1'b0}}, write_link}};
  assign link_wmask   = 64'hff << (8 * write_page[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_lane <= '0;
      read_byte <= '0;
    end else if (init) begin
      read_busy <= 1'b0;
    end else if (link_grant & ~link_write) begin
      read_busy <= 1'b1;
      read_lane <= pick_lane;
      read_byte <= tail_page[pick_lane][2:0];
    end else if (link_rvalid) begin
      read_busy <= 1'b0;
    end
  end

  // NEXT PAGE OF EACH LANE
  logic [7:0] read_link;

  assign read_link = link_rdata[8 * read_byte +: 8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_valid[lane] <= 1'b0;
        next_page[lane]  <= '0;
      end else if (init | crossing[lane]) begin
        next_valid[lane] <= 1'b0;
      end else if (link_rvalid & (read_lane == 5'(lane))) begin
        next_valid[lane] <= 1'b1;
        next_page[lane]  <= read_link[WIDTH-1:0];
      end
    end
  end

endmodule
