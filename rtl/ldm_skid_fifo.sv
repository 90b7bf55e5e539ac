// Skid FIFO of one layer stream at the top, with a credit pulse for every pop.
module ldm_skid_fifo
  import ldm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,        // partition output register launched a pair
  input  soft_pair_t write_pair,

  output logic       head_valid,
  output soft_pair_t head_pair,
  input  logic       pop,
  output logic       credit
);

  // The head pair is one of the SKID_DEPTH entries and sits in its own
  // register, so the arbiter sees it straight from flops. A pair written
  // into an empty FIFO goes to the head at once, which keeps the latency.
  localparam int STORE_DEPTH       = SKID_DEPTH - 1;
  localparam int STORE_INDEX_WIDTH = count_width(STORE_DEPTH - 1);
  localparam int STORE_COUNT_WIDTH = count_width(STORE_DEPTH);

  soft_pair_t                   entry [STORE_DEPTH];
  logic [STORE_INDEX_WIDTH-1:0] write_index;
  logic [STORE_INDEX_WIDTH-1:0] read_index;
  logic [STORE_COUNT_WIDTH-1:0] stored;
  logic                         stored_empty;
  logic                         head_free;
  logic                         write_head;
  logic                         write_store;
  logic                         refill;

  function automatic logic [STORE_INDEX_WIDTH-1:0] next_index(input logic [STORE_INDEX_WIDTH-1:0] index);
    if (index == STORE_INDEX_WIDTH'(STORE_DEPTH - 1)) begin
      return '0;
    end else begin
      return index + 1'b1;
    end
  endfunction

  assign stored_empty = (stored == '0);
  assign head_free    = ~head_valid | pop;
  assign write_head   = write & head_free & stored_empty;
  assign write_store  = write & ~write_head;
  assign refill       = head_free & ~stored_empty;

  // STORAGE
  // A write into a full FIFO cannot happen: the partition launches only on
  // a credit, and the credits start at SKID_DEPTH.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STORE_DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else if (write_store) begin
      entry[write_index] <= write_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (write_store) begin
        write_index <= next_index(write_index);
      end
      if (refill) begin
        read_index <= next_index(read_index);
      end
      stored <= stored + STORE_COUNT_WIDTH'(write_store) - STORE_COUNT_WIDTH'(refill);
    end
  end

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pair  <= '0;
      credit     <= 1'b0;
    end else begin
      head_valid <= write_head | refill | (head_valid & ~pop);
      if (refill) begin
        head_pair <= entry[read_index];
      end else if (write_head) begin
        head_pair <= write_pair;
      end
      credit <= pop;
    end
  end

endmodule
