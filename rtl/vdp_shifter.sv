// =============================================================================
// vdp_shifter.sv : Packed shift, pack and shuffle unit of slots 2 and 3
// =============================================================================

module vdp_shifter
  import vdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        e1_valid,
  input  logic [12:0] e1_control,
  input  logic [31:0] e1_a,
  input  logic [31:0] e1_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] e1_imm,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] e2_result
);

  // ---------------------------------------------------------------------------
  // Registered controls
  // ---------------------------------------------------------------------------

  // Every control is decoded in RD, so E1 sees only flip-flop outputs. The
  // selects and the lane widths are one-hot.
  logic select_left;
  logic select_left_saturate;
  logic select_right;
  logic select_pack_signed;
  logic select_pack_unsigned;
  logic select_shuffle;
  logic left;
  logic arithmetic;
  logic rounding;
  logic amount_from_imm;
  logic lanes8;
  logic lanes16;
  logic lanes32;

  assign {select_left, select_left_saturate, select_right, select_pack_signed, select_pack_unsigned,
          select_shuffle, left, arithmetic, rounding, amount_from_imm, lanes8, lanes16, lanes32} = e1_control;

  // Operand B is shifted only by packs, whose amount is the immediate, so
  // its shifter gets its own amount and the operand A amount drives fewer loads.
  logic [4:0] amount;
  logic [4:0] pack_amount;

  assign amount      = (amount_from_imm ? e1_imm[4:0] : e1_b[4:0]) & {lanes32, ~lanes8, 3'b111};
  assign pack_amount = e1_imm[4:0] & {lanes32, 4'b1111};

  // ---------------------------------------------------------------------------
  // Lane rounding
  // ---------------------------------------------------------------------------

  // Adds the round bit of every lane. The carry into each byte comes from the
  // round bits and all-ones tests of the lower bytes, so no byte waits for
  // the sum of the byte below.
  function automatic logic [31:0] round_lanes(logic [31:0] value, logic [3:0] round,
                                              logic lanes8_in, logic lanes32_in);
    logic [2:0]  byte_ones;
    logic [3:0]  carry;
    logic        ones_below;
    logic [31:0] sum;

    for (int i = 0; i < 3; i++) begin
      byte_ones[i] = &value[8*i +: 8];
    end

    carry[0] = round[0];
    carry[1] = lanes8_in ? round[1] : round[0] & byte_ones[0];
    carry[2] = lanes32_in ? round[0] & byte_ones[0] & byte_ones[1] : round[2];
    carry[3] = lanes8_in ? round[3] : (lanes32_in ? round[0] & (&byte_ones[2:0]) : round[2] & byte_ones[2]);

    for (int p = 0; p < 32; p++) begin
      ones_below = 1'b1;
      for (int q = 8 * (p / 8); q < p; q++) begin
        ones_below = ones_below & value[q];
      end
      sum[p] = value[p] ^ (carry[p/8] & ones_below);
    end

    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Operand A shift
  // ---------------------------------------------------------------------------

  // Left shifts run through the right shifter on the bit-reversed operand.
  // Reversal maps every lane onto a lane of the same width.
  logic [31:0] a_reversed;
  logic [31:0] a_shifted;
  logic [31:0] a_shifted_reversed;
  logic [3:0]  a_round;

  for (genvar p = 0; p < 32; p++) begin : g_reverse
    assign a_reversed[p]         = e1_a[31-p];
    assign a_shifted_reversed[p] = a_shifted[31-p];
  end

  vdp_lane_shifter u_shift_a (
    .data       (left ? a_reversed : e1_a),
    .amount     (amount),
    .lanes8     (lanes8),
    .lanes32    (lanes32),
    .arithmetic (arithmetic),
    .shifted    (a_shifted),
    .round      (a_round)
  );

  logic [31:0] a_rounded;

  assign a_rounded = round_lanes(a_shifted, a_round & {4{rounding}}, lanes8, lanes32);

  // ---------------------------------------------------------------------------
  // Left shift saturation
  // ---------------------------------------------------------------------------

  // A lane overflows when any of its top amount+1 bits differs from its sign.
  function automatic logic at_least(logic [4:0] value, int limit);
    return int'(value) >= limit;
  endfunction

  logic [3:0] a_sign;

  for (genvar i = 0; i < 4; i++) begin : g_sign
    assign a_sign[i] = lanes8 & e1_a[8*i+7] | lanes16 & e1_a[16*(i/2)+15] | lanes32 & e1_a[31];
  end

  logic [31:0] lost;
  logic [31:0] saturated;

  for (genvar p = 0; p < 32; p++) begin : g_lost
    localparam int REACH8  = 7 - p % 8;
    localparam int REACH16 = 15 - p % 16;
    localparam int REACH32 = 31 - p;
    localparam bit TOP8    = (p % 8) == 7;
    localparam bit TOP16   = (p % 16) == 15;
    localparam bit TOP32   = p == 31;

    logic top;

    assign top          = lanes8 & TOP8 | lanes16 & TOP16 | lanes32 & TOP32;
    assign saturated[p] = top ? a_sign[p/8] : ~a_sign[p/8];

    if (TOP32) begin : g_sign_bit
      assign lost[p] = 1'b0;
    end else begin : g_lower_bit
      logic reached;

      assign reached = lanes8 & at_least(amount, REACH8) | lanes16 & at_least(amount, REACH16)
                     | lanes32 & at_least(amount, REACH32);
      assign lost[p] = reached & (e1_a[p] ^ a_sign[p/8]);
    end
  end

  logic [3:0] byte_lost;
  logic [3:0] overflow;

  for (genvar i = 0; i < 4; i++) begin : g_overflow
    assign byte_lost[i] = |lost[8*i+7:8*i];
    assign overflow[i]  = lanes8 & byte_lost[i] | lanes16 & (byte_lost[i] | byte_lost[i^1]) | lanes32 & (|byte_lost);
  end

  // ---------------------------------------------------------------------------
  // Operand B shift for packs
  // ---------------------------------------------------------------------------

  // Source lanes are 16 or 32 bits wide, so only round bits 0 and 2 are used.
  logic [31:0] b_shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  b_round;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] b_rounded;

  vdp_lane_shifter u_shift_b (
    .data       (e1_b),
    .amount     (pack_amount),
    .lanes8     (1'b0),
    .lanes32    (lanes32),
    .arithmetic (1'b1),
    .shifted    (b_shifted),
    .round      (b_round)
  );

  assign b_rounded = round_lanes(b_shifted, {1'b0, b_round[2], 1'b0, b_round[0]}, 1'b0, lanes32);

  // ---------------------------------------------------------------------------
  // Pack saturation
  // ---------------------------------------------------------------------------

  // Range tests look at the shifted value and the round bit, so they run
  // beside the rounding add. A value that rounds up to the most negative
  // result saturates to that same value, so negative lanes test only the
  // shifted bits.
  logic [3:0]  pack_shifted_sign;
  logic [3:0]  pack_round;
  logic [3:0]  pass8;
  logic [3:0]  over8;
  logic [1:0]  pass16;
  logic [1:0]  over16;
  logic [63:0] pack_shifted;
  logic [63:0] pack_rounded;

  assign pack_shifted = {b_shifted, a_shifted};
  assign pack_rounded = {b_rounded, a_rounded};
  assign pack_round   = {b_round[2], b_round[0], a_round[2], a_round[0]};

  for (genvar j = 0; j < 4; j++) begin : g_pack8
    logic [15:0] value;
    logic        round;
    logic        pass_signed;
    logic        pass_unsigned;

    assign value                = pack_shifted[16*j +: 16];
    assign round                = pack_round[j];
    assign pack_shifted_sign[j] = value[15];

    assign pass_signed   = value[15] ? (&value[14:7]) : ~(|value[14:7]) & ~(round & (&value[6:0]));
    assign over8[j]      = ~value[15] & ((|value[14:8]) | round & (&value[7:0]));
    assign pass_unsigned = ~value[15] & ~over8[j];
    assign pass8[j]      = select_pack_signed & pass_signed | select_pack_unsigned & pass_unsigned;
  end

  for (genvar h = 0; h < 2; h++) begin : g_pack16
    logic [31:0] value;
    logic        round;
    logic        pass_signed;
    logic        pass_unsigned;

    assign value = pack_shifted[32*h +: 32];
    assign round = pack_round[2*h];

    assign pass_signed   = value[31] ? (&value[30:15]) : ~(|value[30:15]) & ~(round & (&value[14:0]));
    assign over16[h]     = ~value[31] & ((|value[30:16]) | round & (&value[15:0]));
    assign pass_unsigned = ~value[31] & ~over16[h];
    assign pass16[h]     = select_pack_signed & pass_signed | select_pack_unsigned & pass_unsigned;
  end

  // ---------------------------------------------------------------------------
  // Shuffle
  // ---------------------------------------------------------------------------

  logic [63:0] shuffle_source;
  logic [31:0] shuffled;

  assign shuffle_source = {e1_b, e1_a};

  for (genvar i = 0; i < 4; i++) begin : g_shuffle
    assign shuffled[8*i+7:8*i] = shuffle_source[8*e1_imm[3*i+2:3*i] +: 8];
  end

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------

  // One AND-OR level. Each term is enabled by a registered select and, for
  // the saturating operations, by the lane's range test.
  logic        pack8;
  logic        pack16;
  logic [31:0] e1_result;

  assign pack8  = (select_pack_signed | select_pack_unsigned) & ~lanes32;
  assign pack16 = (select_pack_signed | select_pack_unsigned) & lanes32;

  for (genvar p = 0; p < 32; p++) begin : g_result
    localparam int LANE8  = p / 8;
    localparam int HALF   = p / 16;
    localparam int LOW8   = 16 * LANE8 + p % 8;
    localparam int LOW16  = 32 * HALF + p % 16;
    localparam bit TOP8   = (p % 8) == 7;
    localparam bit TOP16  = (p % 16) == 15;

    logic sign8;
    logic sign16;
    logic saturated8;
    logic saturated16;

    assign sign8       = pack_shifted_sign[LANE8];
    assign sign16      = pack_shifted_sign[2*HALF+1];
    assign saturated8  = select_pack_signed ? (TOP8 ? sign8 : ~sign8) : over8[LANE8];
    assign saturated16 = select_pack_signed ? (TOP16 ? sign16 : ~sign16) : over16[HALF];

    assign e1_result[p] = select_left & a_shifted_reversed[p]
                        | select_left_saturate & ~overflow[LANE8] & a_shifted_reversed[p]
                        | select_left_saturate & overflow[LANE8] & saturated[p]
                        | select_right & a_rounded[p]
                        | pack8 & pass8[LANE8] & pack_rounded[LOW8]
                        | pack8 & ~pass8[LANE8] & saturated8
                        | pack16 & pass16[HALF] & pack_rounded[LOW16]
                        | pack16 & ~pass16[HALF] & saturated16
                        | select_shuffle & shuffled[p];
  end

  // ---------------------------------------------------------------------------
  // E2 result register
  // ---------------------------------------------------------------------------

  logic e2_clk;

  vdp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid & advance),
    .test_enable (test_enable),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_result <= '0;
    end else begin
      e2_result <= e1_result;
    end
  end

endmodule
