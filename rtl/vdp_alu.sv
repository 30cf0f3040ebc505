// =============================================================================
// vdp_alu.sv : Packed ALU for one slot
// =============================================================================

module vdp_alu
  import vdp_pkg::*;
(
  input  logic [4:0]  op,
  input  logic [1:0]  fmt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ---------------------------------------------------------------------------
  // Lane layout
  // ---------------------------------------------------------------------------

  logic       format_b8;
  logic       format_h16;
  logic [3:0] lane_top;
  logic [3:1] carry_kill;

  assign format_b8  = (fmt == FMT_B8);
  assign format_h16 = (fmt == FMT_H16);

  assign lane_top[0] = format_b8;
  assign lane_top[1] = format_b8 | format_h16;
  assign lane_top[2] = format_b8;
  assign lane_top[3] = 1'b1;

  assign carry_kill[1] = lane_top[0];
  assign carry_kill[2] = lane_top[1];
  assign carry_kill[3] = lane_top[2];

  // ---------------------------------------------------------------------------
  // Adder control
  // ---------------------------------------------------------------------------

  logic subtract;
  logic average;
  logic carry_in;

  always_comb begin
    unique case (op)
      OP_SUB, OP_SUBSS, OP_SUBUS,
      OP_MINS, OP_MINU, OP_MAXS, OP_MAXU,
      OP_ABSDU, OP_CMPEQ, OP_CMPGTS, OP_CMPGTU: subtract = 1'b1;
      default:                                   subtract = 1'b0;
    endcase
  end

  assign average  = (op == OP_AVGU) | (op == OP_AVGS);
  assign carry_in = subtract | average;

  // ---------------------------------------------------------------------------
  // Lane adders
  // ---------------------------------------------------------------------------

  // One spacer bit sits between neighboring bytes. A spacer pair of (0,0)
  // kills the carry and (1,1) injects the next lane's carry-in, while (1,0)
  // lets the carry ripple on. The spacer's sum bit is then the carry out of
  // the byte below it.
  logic [31:0] b_effective;
  logic [3:1]  spacer_a;
  logic [3:1]  spacer_b;
  logic [35:0] wide_sum;
  logic [31:0] sum;
  logic [3:0]  byte_carry;

  assign b_effective = b ^ {32{subtract}};

  assign spacer_a = ~carry_kill | {3{carry_in}};
  assign spacer_b = carry_kill & {3{carry_in}};

  assign wide_sum = {1'b0, a[31:24], spacer_a[3], a[23:16], spacer_a[2], a[15:8], spacer_a[1], a[7:0]}
                  + {1'b0, b_effective[31:24], spacer_b[3], b_effective[23:16], spacer_b[2], b_effective[15:8], spacer_b[1], b_effective[7:0]}
                  + {35'd0, carry_in};

  assign sum        = {wide_sum[34:27], wide_sum[25:18], wide_sum[16:9], wide_sum[7:0]};
  assign byte_carry = {wide_sum[35], wide_sum[26], wide_sum[17], wide_sum[8]};

  // a + ~b without carry-in, whose inverse is b - a for ABSDU
  logic [35:0] wide_reverse;
  logic [31:0] reverse;

  assign wide_reverse = {1'b0, a[31:24], ~carry_kill[3], a[23:16], ~carry_kill[2], a[15:8], ~carry_kill[1], a[7:0]}
                      + {1'b0, ~b[31:24], 1'b0, ~b[23:16], 1'b0, ~b[15:8], 1'b0, ~b[7:0]};

  assign reverse = ~{wide_reverse[34:27], wide_reverse[25:18], wide_reverse[16:9], wide_reverse[7:0]};

  // ---------------------------------------------------------------------------
  // Lane status
  // ---------------------------------------------------------------------------

  // true_sign is bit n of the sign-extended (n+1)-bit sum, so it gives the
  // signed less-than of a - b and the sign of a saturated result.
  logic [3:0] byte_true_sign;
  logic [3:0] byte_overflow;
  logic [3:0] byte_equal;
  logic [3:0] lane_carry;
  logic [3:0] lane_true_sign;
  logic [3:0] lane_overflow;
  logic [3:0] lane_equal;

  for (genvar k = 0; k < 4; k++) begin : g_status
    localparam int HALF_TOP  = k | 1;
    localparam int HALF_BASE = k & 2;

    assign byte_true_sign[k] = a[8*k+7] ^ b_effective[8*k+7] ^ byte_carry[k];
    assign byte_overflow[k]  = byte_true_sign[k] ^ sum[8*k+7];
    assign byte_equal[k]     = (a[8*k+7:8*k] == b[8*k+7:8*k]);

    assign lane_carry[k]     = format_b8 ? byte_carry[k]     : format_h16 ? byte_carry[HALF_TOP]     : byte_carry[3];
    assign lane_true_sign[k] = format_b8 ? byte_true_sign[k] : format_h16 ? byte_true_sign[HALF_TOP] : byte_true_sign[3];
    assign lane_overflow[k]  = format_b8 ? byte_overflow[k]  : format_h16 ? byte_overflow[HALF_TOP]  : byte_overflow[3];
    assign lane_equal[k]     = format_b8 ? byte_equal[k]     : format_h16 ? (byte_equal[HALF_BASE] & byte_equal[HALF_TOP]) : (&byte_equal);
  end

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_result
    logic [7:0] sum_byte;
    logic [7:0] a_byte;
    logic [7:0] b_byte;
    logic [7:0] average_byte;
    logic [7:0] saturated_byte;
    logic       average_top;
    logic       upper_bit;
    logic       negative;
    logic [7:0] result_byte;

    assign sum_byte = sum[8*k+7:8*k];
    assign a_byte   = a[8*k+7:8*k];
    assign b_byte   = b[8*k+7:8*k];

    // Average keeps the lane's carry (AVGU) or true sign (AVGS) as its top bit
    assign average_top = (op == OP_AVGS) ? byte_true_sign[k] : byte_carry[k];
    if (k < 3) begin : g_upper
      assign upper_bit = lane_top[k] ? average_top : sum[8*k+8];
    end else begin : g_upper_top
      assign upper_bit = average_top;
    end
    assign average_byte = {upper_bit, sum_byte[7:1]};

    assign negative       = lane_true_sign[k];
    assign saturated_byte = lane_top[k] ? {negative, {7{~negative}}} : {8{~negative}};

    always_comb begin
      unique case (op)
        OP_ADDSS, OP_SUBSS: result_byte = lane_overflow[k] ? saturated_byte : sum_byte;
        OP_ADDUS:           result_byte = lane_carry[k] ? 8'hFF : sum_byte;
        OP_SUBUS:           result_byte = lane_carry[k] ? sum_byte : 8'h00;
        OP_AVGU, OP_AVGS:   result_byte = average_byte;
        OP_MINS:            result_byte = lane_true_sign[k] ? a_byte : b_byte;
        OP_MAXS:            result_byte = lane_true_sign[k] ? b_byte : a_byte;
        OP_MINU:            result_byte = lane_carry[k] ? b_byte : a_byte;
        OP_MAXU:            result_byte = lane_carry[k] ? a_byte : b_byte;
        OP_ABSDU:           result_byte = lane_carry[k] ? sum_byte : reverse[8*k+7:8*k];
        OP_CMPEQ:           result_byte = {8{lane_equal[k]}};
        OP_CMPGTS:          result_byte = {8{~lane_true_sign[k] & ~lane_equal[k]}};
        OP_CMPGTU:          result_byte = {8{lane_carry[k] & ~lane_equal[k]}};
        OP_AND:             result_byte = a_byte & b_byte;
        OP_OR:              result_byte = a_byte | b_byte;
        OP_XOR:             result_byte = a_byte ^ b_byte;
        OP_ANDN:            result_byte = a_byte & ~b_byte;
        OP_MOV:             result_byte = b_byte;
        OP_MOVHI:           result_byte = (k < 2) ? a_byte : b_byte;
        default:            result_byte = sum_byte;
      endcase
    end

    assign result[8*k+7:8*k] = result_byte;
  end

endmodule
