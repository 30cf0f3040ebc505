// =============================================================================
// vdp_multiplier.sv : Splittable 16x16 multiplier array, carry-save output
// =============================================================================

module vdp_multiplier (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        split,
  input  logic        accumulate,
  input  logic        signed_mode,
  output logic [31:0] sum,
  output logic [31:1] carry
);

  // Split products either stay in their own halves (kill) or, for an
  // accumulate, are both moved into the cross quadrants by swapping the bytes
  // of b (fold), so that the vectors carry their sum shifted left by 8.
  logic        kill;
  logic        fold;
  logic [15:0] b_placed;

  assign kill     = split & ~accumulate;
  assign fold     = split & accumulate;
  assign b_placed = fold ? {b[7:0], b[15:8]} : b;

  // ---------------------------------------------------------------------------
  // Carry-save adder
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] csa_sum(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  // The carry out of column 15 is dropped when the split products are kept
  // apart, and the carry out of column 31 is always dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] csa_carry(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic stop);
    logic [31:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[30:16], majority[15] & ~stop, majority[14:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Signed products use the Baugh-Wooley form: the sign row and column of
  // each product are inverted and a constant is added. In split mode each
  // 8x8 block has its own sign row, and the unused quadrants are zero.
  logic [15:0][15:0] partial;

  for (genvar j = 0; j < 16; j++) begin : g_partial_row
    for (genvar i = 0; i < 16; i++) begin : g_partial_bit
      localparam bit CROSS      = (i < 8) != (j < 8);
      localparam bit FULL_SIGN  = (i == 15) != (j == 15);
      localparam bit SPLIT_SIGN = (i % 8 == 7) != (j % 8 == 7);

      logic product;

      assign product = (a[i] & b_placed[j]) ^ (signed_mode & (split ? SPLIT_SIGN : FULL_SIGN));

      if (CROSS) begin : g_cross
        assign partial[j][i] = ~kill & product;
      end else begin : g_diagonal
        assign partial[j][i] = ~fold & product;
      end
    end
  end

  // Correction constants: 2^16 + 2^31 for one 16x16 product, 2^8 + 2^15 for
  // each 8x8 block at its own place, and 2^17 + 2^24 for the two folded
  // blocks together. Every bit lands in a free or zeroed position of a row.
  logic [31:0] correction0;
  logic [31:0] correction7;
  logic [31:0] correction8;
  logic [31:0] correction15;

  assign correction0  = {7'd0, signed_mode & fold, 6'd0, signed_mode & fold, signed_mode & ~split, 7'd0,
                         signed_mode & kill, 8'd0};
  assign correction7  = {16'd0, signed_mode & kill, 15'd0};
  assign correction8  = {7'd0, signed_mode & kill, 24'd0};
  assign correction15 = {signed_mode & ~fold, 31'd0};

  logic [15:0][31:0] rows;

  for (genvar j = 0; j < 16; j++) begin : g_row
    if (j == 0) begin : g_correct0
      assign rows[j] = {16'd0, partial[j]} | correction0;
    end else if (j == 7) begin : g_correct7
      assign rows[j] = ({16'd0, partial[j]} << j) | correction7;
    end else if (j == 8) begin : g_correct8
      assign rows[j] = ({16'd0, partial[j]} << j) | correction8;
    end else if (j == 15) begin : g_correct15
      assign rows[j] = ({16'd0, partial[j]} << j) | correction15;
    end else begin : g_plain
      assign rows[j] = {16'd0, partial[j]} << j;
    end
  end

  // ---------------------------------------------------------------------------
  // Reduction tree, 16 rows to 2
  // ---------------------------------------------------------------------------

  logic [10:0][31:0] level1;
  logic [7:0][31:0]  level2;
  logic [5:0][31:0]  level3;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;

  // Bit 0 of a carry vector is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       final_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 5; k++) begin : g_level1
    assign level1[2*k]   = csa_sum(rows[3*k], rows[3*k+1], rows[3*k+2]);
    assign level1[2*k+1] = csa_carry(rows[3*k], rows[3*k+1], rows[3*k+2], kill);
  end
  assign level1[10] = rows[15];

  for (genvar k = 0; k < 3; k++) begin : g_level2
    assign level2[2*k]   = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
    assign level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2], kill);
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign level3[2*k]   = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
    assign level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2], kill);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar k = 0; k < 2; k++) begin : g_level4
    assign level4[2*k]   = csa_sum(level3[3*k], level3[3*k+1], level3[3*k+2]);
    assign level4[2*k+1] = csa_carry(level3[3*k], level3[3*k+1], level3[3*k+2], kill);
  end

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2], kill);
  assign level5[2] = level4[3];

  assign sum         = csa_sum(level5[0], level5[1], level5[2]);
  assign final_carry = csa_carry(level5[0], level5[1], level5[2], kill);
  assign carry       = final_carry[31:1];

endmodule
