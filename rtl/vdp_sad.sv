// =============================================================================
// vdp_sad.sv : Sum of absolute differences over packed lanes
// =============================================================================

module vdp_sad (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        bytes,
  output logic [16:0] sum
);

  // ---------------------------------------------------------------------------
  // Lane differences
  // ---------------------------------------------------------------------------

  // a - b is formed as a + ~b + 1 in one adder with a guard bit after each
  // byte. A guard pair of 1 and 1 stops the carry and passes a new carry-in
  // of 1 to the next byte; 1 and 0 lets the carry through. Each guard bit of
  // the result is the carry out of the byte below it.
  logic [35:0] difference;

  assign difference = {1'b0, a[31:24], 1'b1, a[23:16], 1'b1, a[15:8], 1'b1, a[7:0]}
                    + {1'b0, ~b[31:24], bytes, ~b[23:16], 1'b1, ~b[15:8], bytes, ~b[7:0]}
                    + 36'd1;

  logic [3:0] negative;

  assign negative[0] = bytes ? ~difference[8] : ~difference[17];
  assign negative[1] = ~difference[17];
  assign negative[2] = bytes ? ~difference[26] : ~difference[35];
  assign negative[3] = ~difference[35];

  // ---------------------------------------------------------------------------
  // Magnitudes and sum
  // ---------------------------------------------------------------------------

  // A negative lane is taken as its ones' complement here, and the missing 1
  // of each negation is added into the sum.
  logic [7:0] magnitude0;
  logic [7:0] magnitude1;
  logic [7:0] magnitude2;
  logic [7:0] magnitude3;

  assign magnitude0 = difference[7:0]   ^ {8{negative[0]}};
  assign magnitude1 = difference[16:9]  ^ {8{negative[1]}};
  assign magnitude2 = difference[25:18] ^ {8{negative[2]}};
  assign magnitude3 = difference[34:27] ^ {8{negative[3]}};

  logic [9:0] low_total;
  logic [9:0] high_total;

  assign low_total  = {2'd0, magnitude0} + {2'd0, magnitude2} + {9'd0, negative[0]} + {9'd0, negative[2]};
  assign high_total = {2'd0, magnitude1} + {2'd0, magnitude3} + {9'd0, negative[1] & bytes} + {9'd0, negative[3] & bytes};

  // In halfword mode the odd bytes are the upper halves of the two lanes.
  assign sum = bytes ? {7'd0, low_total} + {7'd0, high_total}
                     : {7'd0, low_total} + {high_total[8:0], 8'd0};

endmodule
