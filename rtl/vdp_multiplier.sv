// =============================================================================
// vdp_multiplier.sv : Splittable 16x16 multiplier array, carry-save output
// =============================================================================

module vdp_multiplier (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        split,
  input  logic        signed_mode,
  output logic [31:0] sum,
  output logic [31:1] carry
);

  // ---------------------------------------------------------------------------
  // Carry-save adder
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] csa_sum(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  // The carry out of column 15 is dropped in split mode, so the two 8x8
  // products never reach each other. The carry out of column 31 is dropped
  // in both modes.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] csa_carry(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic kill);
    logic [31:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[30:16], majority[15] & ~kill, majority[14:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Signed products use the Baugh-Wooley form: the sign row and column of
  // each product are inverted and a constant is added. In split mode the two
  // cross quadrants are zero and each 8x8 block has its own sign row.
  logic [15:0][15:0] partial;

  for (genvar j = 0; j < 16; j++) begin : g_partial_row
    for (genvar i = 0; i < 16; i++) begin : g_partial_bit
      localparam bit CROSS      = (i < 8) != (j < 8);
      localparam bit FULL_SIGN  = (i == 15) != (j == 15);
      localparam bit SPLIT_SIGN = (i % 8 == 7) != (j % 8 == 7);

      if (CROSS) begin : g_cross
        assign partial[j][i] = ~split & ((a[i] & b[j]) ^ (signed_mode & FULL_SIGN));
      end else begin : g_block
        assign partial[j][i] = (a[i] & b[j]) ^ (signed_mode & (split ? SPLIT_SIGN : FULL_SIGN));
      end
    end
  end

  // Correction constants: 2^16 + 2^31 for one 16x16 product, 2^8 + 2^15 for
  // each 8x8 block. Every bit lands in a free or killed position of a row.
  logic [31:0] correction;

  assign correction = {signed_mode, 6'd0, signed_mode & split, 7'd0, signed_mode & ~split,
                       signed_mode & split, 6'd0, signed_mode & split, 8'd0};

  logic [15:0][31:0] rows;

  for (genvar j = 0; j < 16; j++) begin : g_row
    localparam logic [31:0] CORRECTION_MASK = (j == 0)  ? 32'h0001_0100 :
                                              (j == 7)  ? 32'h0000_8000 :
                                              (j == 8)  ? 32'h0100_0000 :
                                              (j == 15) ? 32'h8000_0000 : 32'h0000_0000;

    assign rows[j] = ({16'd0, partial[j]} << j) | (correction & CORRECTION_MASK);
  end

  // ---------------------------------------------------------------------------
  // Reduction tree, 16 rows to 2
  // ---------------------------------------------------------------------------

  logic [10:0][31:0] level1;
  logic [7:0][31:0]  level2;
  logic [5:0][31:0]  level3;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;

  for (genvar k = 0; k < 5; k++) begin : g_level1
    assign level1[2*k]   = csa_sum(rows[3*k], rows[3*k+1], rows[3*k+2]);
    assign level1[2*k+1] = csa_carry(rows[3*k], rows[3*k+1], rows[3*k+2], split);
  end
  assign level1[10] = rows[15];

  for (genvar k = 0; k < 3; k++) begin : g_level2
    assign level2[2*k]   = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
    assign level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2], split);
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign level3[2*k]   = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
    assign level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2], split);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar k = 0; k < 2; k++) begin : g_level4
    assign level4[2*k]   = csa_sum(level3[3*k], level3[3*k+1], level3[3*k+2]);
    assign level4[2*k+1] = csa_carry(level3[3*k], level3[3*k+1], level3[3*k+2], split);
  end

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2], split);
  assign level5[2] = level4[3];

  assign sum   = csa_sum(level5[0], level5[1], level5[2]);
  // Bit 0 of the last carry vector is always zero and is left out.
  logic [30:0] final_majority;

  assign final_majority = (level5[0][30:0] & level5[1][30:0]) | (level5[0][30:0] & level5[2][30:0])
                        | (level5[1][30:0] & level5[2][30:0]);
  assign carry          = {final_majority[30:16], final_majority[15] & ~split, final_majority[14:0]};

endmodule
