// =============================================================================
// vdp_sad.sv : Sum of absolute differences over packed lanes
// =============================================================================

module vdp_sad (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        bytes,
  output logic [16:0] sum,
  output logic [16:0] carry
);

  // ---------------------------------------------------------------------------
  // Lane differences
  // ---------------------------------------------------------------------------

  // a - b is formed as a + ~b + 1 with a guard bit between the two bytes of
  // each halfword lane. A guard pair of 1 and 1 stops the carry and passes a
  // new carry-in of 1 to the upper byte, and its result bit is the carry out
  // of the lower byte. A pair of 1 and 0 lets the carry through.
  logic [17:0] difference0;
  logic [17:0] difference1;

  assign difference0 = {1'b0, a[15:8], 1'b1, a[7:0]} + {1'b0, ~b[15:8], bytes, ~b[7:0]} + 18'd1;
  assign difference1 = {1'b0, a[31:24], 1'b1, a[23:16]} + {1'b0, ~b[31:24], bytes, ~b[23:16]} + 18'd1;

  logic [3:0] negative;

  assign negative[0] = bytes ? ~difference0[8] : ~difference0[17];
  assign negative[1] = ~difference0[17];
  assign negative[2] = bytes ? ~difference1[8] : ~difference1[17];
  assign negative[3] = ~difference1[17];

  // ---------------------------------------------------------------------------
  // Magnitudes
  // ---------------------------------------------------------------------------

  // A negative lane is taken as its ones' complement here, and the missing 1
  // of each negation goes into the free low bit of a carry vector.
  logic [7:0] magnitude0;
  logic [7:0] magnitude1;
  logic [7:0] magnitude2;
  logic [7:0] magnitude3;

  assign magnitude0 = difference0[7:0]   ^ {8{negative[0]}};
  assign magnitude1 = difference0[16:9]  ^ {8{negative[1]}};
  assign magnitude2 = difference1[7:0]   ^ {8{negative[2]}};
  assign magnitude3 = difference1[16:9]  ^ {8{negative[3]}};

  // In halfword mode the odd bytes are the upper halves of the two lanes.
  logic [16:0] term0;
  logic [16:0] term1;
  logic [16:0] term2;
  logic [16:0] term3;

  assign term0 = {9'd0, magnitude0};
  assign term1 = bytes ? {9'd0, magnitude1} : {1'd0, magnitude1, 8'd0};
  assign term2 = {9'd0, magnitude2};
  assign term3 = bytes ? {9'd0, magnitude3} : {1'd0, magnitude3, 8'd0};

  // ---------------------------------------------------------------------------
  // Reduction to two vectors
  // ---------------------------------------------------------------------------

  // Bits that would carry out of column 16 are always zero, because the
  // total is below 2^17.
  logic [16:0] sum1;
  logic [16:0] carry1;
  logic [16:0] sum2;
  logic [16:0] carry2;

  assign sum1   = term0 ^ term1 ^ term2;
  assign carry1 = {(term0[15:0] & term1[15:0]) | (term0[15:0] & term2[15:0]) | (term1[15:0] & term2[15:0]), negative[0]};
  assign sum2   = sum1 ^ carry1 ^ term3;
  assign carry2 = {(sum1[15:0] & carry1[15:0]) | (sum1[15:0] & term3[15:0]) | (carry1[15:0] & term3[15:0]), negative[2]};
  assign sum    = sum2 ^ carry2 ^ {16'd0, negative[3] & bytes};
  assign carry  = {sum2[15:1] & carry2[15:1], (sum2[0] & carry2[0]) | ((sum2[0] | carry2[0]) & negative[3] & bytes),
                   negative[1] & bytes};

endmodule
