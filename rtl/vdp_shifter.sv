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
  input  logic [4:0]  e1_op,
  input  logic [1:0]  e1_fmt,
  input  logic [31:0] e1_a,
  input  logic [31:0] e1_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] e1_imm,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] e2_result
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic shift_op;
  logic pack_op;
  logic left;
  logic arithmetic;
  logic rounding;
  logic unsigned_clamp;

  assign shift_op       = (e1_op == OP_SHL) || (e1_op == OP_SHLSS) || (e1_op == OP_SHRL)
                       || (e1_op == OP_SHRA) || (e1_op == OP_SHRAR);
  assign pack_op        = (e1_op == OP_PACKSS) || (e1_op == OP_PACKUS);
  assign left           = (e1_op == OP_SHL) || (e1_op == OP_SHLSS);
  assign arithmetic     = (e1_op == OP_SHRA) || (e1_op == OP_SHRAR) || pack_op;
  assign rounding       = (e1_op == OP_SHRAR) || pack_op;
  assign unsigned_clamp = (e1_op == OP_PACKUS);

  // Lane width: 8 only for shifts in B8, 32 in W32 and the reserved format,
  // 16 otherwise. A pack always narrows 16 or 32-bit source lanes.
  logic lanes8;
  logic lanes32;

  assign lanes8  = shift_op & (e1_fmt == FMT_B8);
  assign lanes32 = e1_fmt[1];

  logic [4:0] amount;

  assign amount = (pack_op ? e1_imm[4:0] : e1_b[4:0]) & {lanes32, ~lanes8, 3'b111};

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

  // ---------------------------------------------------------------------------
  // Operand A rounding
  // ---------------------------------------------------------------------------

  logic [3:0] a_round_in;
  logic [8:0] a_byte0;
  logic [8:0] a_byte1;
  logic [8:0] a_byte2;
  logic [7:0] a_byte3;

  assign a_round_in = a_round & {4{rounding}};

  assign a_byte0 = {1'b0, a_shifted[7:0]}   + {8'd0, a_round_in[0]};
  assign a_byte1 = {1'b0, a_shifted[15:8]}  + {8'd0, lanes8 ? a_round_in[1] : a_byte0[8]};
  assign a_byte2 = {1'b0, a_shifted[23:16]} + {8'd0, lanes32 ? a_byte1[8] : a_round_in[2]};
  assign a_byte3 = a_shifted[31:24] + {7'd0, lanes8 ? a_round_in[3] : a_byte2[8]};

  logic [31:0] a_rounded;

  assign a_rounded = {a_byte3, a_byte2[7:0], a_byte1[7:0], a_byte0[7:0]};

  // ---------------------------------------------------------------------------
  // Left shift saturation
  // ---------------------------------------------------------------------------

  // A lane overflows when any of its top amount+1 bits differs from its sign.
  logic [3:0] a_sign;

  for (genvar i = 0; i < 4; i++) begin : g_sign
    assign a_sign[i] = lanes8 ? e1_a[8*i+7] : (lanes32 ? e1_a[31] : e1_a[16*(i/2)+15]);
  end

  logic [31:0] lost;
  logic [31:0] saturated;

  for (genvar p = 0; p < 32; p++) begin : g_lost
    localparam logic [4:0] REACH8  = 5'(7 - p % 8);
    localparam logic [4:0] REACH16 = 5'(15 - p % 16);
    localparam logic [4:0] REACH32 = 5'(31 - p);
    localparam bit         TOP8    = (p % 8) == 7;
    localparam bit         TOP16   = (p % 16) == 15;
    localparam bit         TOP32   = p == 31;

    logic top;

    assign top          = lanes8 ? TOP8 : (lanes32 ? TOP32 : TOP16);
    assign saturated[p] = top ? a_sign[p/8] : ~a_sign[p/8];

    if (TOP32) begin : g_sign_bit
      assign lost[p] = 1'b0;
    end else begin : g_lower_bit
      logic reached;

      assign reached = amount >= (lanes8 ? REACH8 : (lanes32 ? REACH32 : REACH16));
      assign lost[p] = reached & (e1_a[p] ^ a_sign[p/8]);
    end
  end

  logic [3:0] byte_lost;
  logic [3:0] overflow;

  for (genvar i = 0; i < 4; i++) begin : g_overflow
    assign byte_lost[i] = |lost[8*i+7:8*i];
    assign overflow[i]  = lanes8 ? byte_lost[i] : (lanes32 ? |byte_lost : byte_lost[i] | byte_lost[i^1]);
  end

  logic [31:0] left_saturated;

  for (genvar p = 0; p < 32; p++) begin : g_left_saturated
    assign left_saturated[p] = overflow[p/8] ? saturated[p] : a_shifted_reversed[p];
  end

  // ---------------------------------------------------------------------------
  // Operand B shift for packs
  // ---------------------------------------------------------------------------

  // Source lanes are 16 or 32 bits wide, so only round bits 0 and 2 are used.
  logic [31:0] b_shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  b_round;
  /* verilator lint_on UNUSEDSIGNAL */

  vdp_lane_shifter u_shift_b (
    .data       (e1_b),
    .amount     (amount),
    .lanes8     (1'b0),
    .lanes32    (lanes32),
    .arithmetic (1'b1),
    .shifted    (b_shifted),
    .round      (b_round)
  );

  logic [16:0] b_half0;
  logic [15:0] b_half1;
  logic [31:0] b_rounded;

  assign b_half0   = {1'b0, b_shifted[15:0]} + {16'd0, b_round[0]};
  assign b_half1   = b_shifted[31:16] + {15'd0, lanes32 ? b_half0[16] : b_round[2]};
  assign b_rounded = {b_half1, b_half0[15:0]};

  // ---------------------------------------------------------------------------
  // Pack
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] narrow8(logic [15:0] value, logic clamp_unsigned);
    if (clamp_unsigned) begin
      if (value[15]) begin
        return 8'h00;
      end
      if (value[14:8] != 7'd0) begin
        return 8'hFF;
      end
      return value[7:0];
    end
    if (value[15:7] != {9{value[15]}}) begin
      return {value[15], {7{~value[15]}}};
    end
    return value[7:0];
  endfunction

  function automatic logic [15:0] narrow16(logic [31:0] value, logic clamp_unsigned);
    if (clamp_unsigned) begin
      if (value[31]) begin
        return 16'h0000;
      end
      if (value[30:16] != 15'd0) begin
        return 16'hFFFF;
      end
      return value[15:0];
    end
    if (value[31:15] != {17{value[31]}}) begin
      return {value[31], {15{~value[31]}}};
    end
    return value[15:0];
  endfunction

  logic [31:0] packed_result;

  assign packed_result = lanes32 ? {narrow16(b_rounded, unsigned_clamp), narrow16(a_rounded, unsigned_clamp)}
                                 : {narrow8(b_rounded[31:16], unsigned_clamp), narrow8(b_rounded[15:0], unsigned_clamp),
                                    narrow8(a_rounded[31:16], unsigned_clamp), narrow8(a_rounded[15:0], unsigned_clamp)};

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
  // E2 result register
  // ---------------------------------------------------------------------------

  logic [31:0] e1_result;

  always_comb begin
    case (e1_op)
      OP_SHL:                      e1_result = a_shifted_reversed;
      OP_SHLSS:                    e1_result = left_saturated;
      OP_SHRL, OP_SHRA, OP_SHRAR:  e1_result = a_rounded;
      OP_PACKSS, OP_PACKUS:        e1_result = packed_result;
      OP_SHUF:                     e1_result = shuffled;
      default:                     e1_result = '0;
    endcase
  end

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
