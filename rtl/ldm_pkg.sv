// Shared constants and types of Passaic-LDM.
package ldm_pkg;

  // SIZES
`ifdef LDM_SKID_DEPTH
  localparam int SKID_DEPTH = `LDM_SKID_DEPTH;
`else
  localparam int SKID_DEPTH = 12;
`endif

  localparam int NUM_CHANNELS = 4;
  localparam int NUM_LAYERS   = 3;
  localparam int NUM_STREAMS  = NUM_CHANNELS * NUM_LAYERS;
  localparam int NUM_DECODERS = 6;
  localparam int NUM_SEGMENTS = 13;

  // Bits needed to hold the values 0 to value.
  function automatic int count_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int SKID_COUNT_WIDTH = count_width(SKID_DEPTH);

  // CODES
  localparam logic [1:0] LAYER_A      = 2'd0;
  localparam logic [1:0] LAYER_B      = 2'd1;
  localparam logic [1:0] LAYER_C      = 2'd2;
  localparam logic [1:0] LAYER_UNUSED = 2'd3;

  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;

  localparam logic [2:0] RATE_1_2 = 3'd0;
  localparam logic [2:0] RATE_2_3 = 3'd1;
  localparam logic [2:0] RATE_3_4 = 3'd2;
  localparam logic [2:0] RATE_7_8 = 3'd4;

  localparam logic [2:0] DECODER_NONE = 3'd7;

  // CONFIGURATION PACKETS
  localparam logic [3:0] PACKET_TMCC   = 4'd1;
  localparam logic [3:0] PACKET_SCALE  = 4'd2;
  localparam logic [3:0] PACKET_RATE   = 4'd3;
  localparam logic [3:0] PACKET_ASSIGN = 4'd4;

  localparam logic [3:0] LENGTH_TMCC  = 4'd7;
  localparam logic [3:0] LENGTH_SCALE = 4'd1;
  localparam logic [3:0] LENGTH_RATE  = 4'd1;

  // RESET PARAMETER SET
  localparam logic [25:0] DEFAULT_SEGMENT_MAP = {{12{LAYER_B}}, LAYER_A};
  localparam logic [7:0]  DEFAULT_SCALE       = 8'd128;

  // CLOCK SWITCH
  // Cycles from quiesce to the switch request. The partition links need
  // four cycles to land their last transfer, and twice that leaves margin.
  localparam int QUIESCE_WAIT = 8;

  // TYPES
  typedef struct packed {
    logic [1:0] modulation;
    logic [2:0] rate;
  } layer_mode_t;

  typedef struct packed {
    logic [7:0] data;   // soft pair, X in [3:0], Y in [7:4]
    logic [1:0] erase;
    logic       sof;
  } soft_pair_t;

endpackage
