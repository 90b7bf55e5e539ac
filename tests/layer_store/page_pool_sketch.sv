// Page table of a shared pool of eight-word pages, synthesized alone to size the scheme.
module page_pool_sketch #(
  parameter int PAGES = 192,
  parameter int LANES = 18,
  parameter int WIDTH = $clog2(PAGES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init,          // pool of a new set: every page free
  input  logic                        alloc,         // a lane opens a new page at its write side
  input  logic [4:0]                  alloc_lane,
  input  logic [LANES-1:0][WIDTH-1:0] head_page,     // page the write side of each lane fills now
  input  logic [LANES-1:0]            head_open,     // the lane holds a page at its write side
  output logic [WIDTH-1:0]            alloc_page,
  output logic                        pool_empty,
  input  logic [2:0]                  release_go,    // a layer has fetched the last word of a page
  input  logic [2:0][WIDTH-1:0]       release_page,
  output logic [2:0]                  release_ready,
  input  logic [LANES-1:0]            crossing,      // the read side of the lane moves to its next page
  input  logic [LANES-1:0][WIDTH-1:0] tail_page,
  output logic [LANES-1:0][WIDTH-1:0] next_page,
  output logic [LANES-1:0]            next_valid
);

  logic [PAGES-1:0][WIDTH-1:0] link;
  logic [WIDTH-1:0]            free_head;
  logic [WIDTH-1:0]            free_next;
  logic                        free_next_valid;
  logic [WIDTH-1:0]            free_tail;
  logic [WIDTH:0]              free_count;

  logic [2:0]                  held;           // one release waits per layer
  logic [2:0][WIDTH-1:0]       held_page;

  // RELEASE QUEUE
  // Three layers can each free a page in one cycle, and the free list takes
  // one a cycle, so each layer holds its page until its turn.
  logic [1:0] release_pick;
  logic       release_any;

  always_comb begin
    release_pick = 2'd0;
    for (int layer = 2; layer >= 0; layer--) begin
      if (held[layer]) begin
        release_pick = 2'(layer);
      end
    end
  end

  assign release_any   = |held;
  assign release_ready = ~held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      held_page <= '0;
    end else if (init) begin
      held <= '0;
    end else begin
      for (int layer = 0; layer < 3; layer++) begin
        if (release_go[layer] & ~held[layer]) begin
          held[layer]      <= 1'b1;
          held_page[layer] <= release_page[layer];
        end else if (release_any & (release_pick == 2'(layer))) begin
          held[layer] <= 1'b0;
        end
      end
    end
  end

  // LINK READ PORT
  // One read a cycle: the free list's second page first, then the lowest
  // lane whose next page is not yet known.
  logic             read_free;
  logic             read_lane_go;
  logic [4:0]       read_lane;
  logic [WIDTH-1:0] read_address;
  logic [WIDTH-1:0] read_data;

  always_comb begin
    read_lane_go = 1'b0;
    read_lane    = 5'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (~next_valid[lane] & head_open[lane] & (tail_page[lane] != head_page[lane])) begin
        read_lane_go = 1'b1;
        read_lane    = 5'(lane);
      end
    end
  end

  assign read_free    = ~free_next_valid & (free_count > (WIDTH+1)'(1));
  assign read_address = read_free ? free_head : tail_page[read_lane];
  assign read_data    = link[read_address];

  // FREE LIST
  // A page can be taken while the page behind the head is known, so two
  // openings in a row wait for the link read.
  assign alloc_page = free_head;
  assign pool_empty = (free_count == '0) | ((free_count != (WIDTH+1)'(1)) & ~free_next_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head       <= '0;
      free_next       <= WIDTH'(1);
      free_next_valid <= 1'b1;
      free_tail       <= WIDTH'(PAGES - 1);
      free_count      <= (WIDTH+1)'(PAGES);
    end else if (init) begin
      free_head       <= '0;
      free_next       <= WIDTH'(1);
      free_next_valid <= 1'b1;
      free_tail       <= WIDTH'(PAGES - 1);
      free_count      <= (WIDTH+1)'(PAGES);
    end else begin
      free_count <= free_count - (WIDTH+1)'(alloc) + (WIDTH+1)'(release_any);
      if (alloc) begin
        free_head       <= free_next;
        free_next_valid <= 1'b0;
      end else if (read_free) begin
        free_next       <= read_data;
        free_next_valid <= 1'b1;
      end
      if (release_any) begin
        free_tail <= held_page[release_pick];
        if (free_count == '0) begin
          free_head <= held_page[release_pick];
        end
      end
    end
  end

  // LINK TABLE
  // Two write ports: the lane that opens a page links it behind its head
  // page, and a released page is linked behind the free list's tail.
  for (genvar page = 0; page < PAGES; page++) begin : g_link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link[page] <= WIDTH'((page + 1) % PAGES);
      end else if (init) begin
        link[page] <= WIDTH'((page + 1) % PAGES);
      end else if (alloc & head_open[alloc_lane] & (head_page[alloc_lane] == WIDTH'(page))) begin
        link[page] <= free_head;
      end else if (release_any & (free_tail == WIDTH'(page))) begin
        link[page] <= held_page[release_pick];
      end
    end
  end

  // NEXT PAGE OF EACH LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_valid[lane] <= 1'b0;
        next_page[lane]  <= '0;
      end else if (init | crossing[lane]) begin
        next_valid[lane] <= 1'b0;
      end else if (~read_free & read_lane_go & (read_lane == 5'(lane))) begin
        next_valid[lane] <= 1'b1;
        next_page[lane]  <= read_data;
      end
    end
  end

endmodule
