// Lane count, deinterleave delay, ring slot offset and ring size step of each lane for one modulation.
module ldm_lane_geometry (
  input  logic [1:0]       modulation,
  output logic [2:0]       lanes,
  output logic [5:0][6:0]  delay,     // dk in carriers
  output logic [5:0][3:0]  offset,    // slot of the first value of a lane in its first word
  output logic [5:0][3:0]  step       // words a lane ring holds beyond lane 0
);

  // The offsets spread the word boundaries of the lanes so that no two lanes
  // of a layer complete a word on the same carrier and the read side crosses
  // into a new word of one lane at a time, in ascending lane order. The steps
  // give each ring the extra words that its shorter delay leaves it to hold.
  always_comb begin
    delay  = '0;
    offset = '0;
    step   = '0;
    case (modulation)
      2'd0: begin
        lanes     = 3'd2;
        delay[0]  = 7'd120;
        offset[0] = 4'd7;
        step[1]   = 4'd8;
      end
      2'd1: begin
        lanes     = 3'd4;
        delay[0]  = 7'd120;
        delay[1]  = 7'd80;
        delay[2]  = 7'd40;
        offset[0] = 4'd12;
        offset[1] = 4'd8;
        offset[2] = 4'd4;
        step[1]   = 4'd3;
        step[2]   = 4'd5;
        step[3]   = 4'd8;
      end
      default: begin
        lanes     = 3'd6;
        delay[0]  = 7'd120;
        delay[1]  = 7'd96;
        delay[2]  = 7'd72;
        delay[3]  = 7'd48;
        delay[4]  = 7'd24;
        offset[0] = 4'd10;
        offset[1] = 4'd8;
        offset[2] = 4'd6;
        offset[3] = 4'd4;
        offset[4] = 4'd2;
        step[1]   = 4'd2;
        step[2]   = 4'd3;
        step[3]   = 4'd5;
        step[4]   = 4'd6;
        step[5]   = 4'd8;
      end
    endcase
  end

endmodule
