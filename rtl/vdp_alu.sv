// =============================================================================
// vdp_alu.sv : Packed ALU for one slot
// =============================================================================

module vdp_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [29:0] control,
  output logic [31:0] result
);

  // ---------------------------------------------------------------------------
  // Controls from RD
  // ---------------------------------------------------------------------------

  // lane_format is one-hot with bit 0 for B8, bit 1 for H16 and bit 2 for W32
  // and the reserved format
  logic        subtract;
  logic        carry_in;
  logic [3:1]  carry_kill;
  logic [2:0]  lane_format;
  logic        select_sum;
  logic        select_signed_saturate;
  logic        select_add_unsigned_saturate;
  logic        select_sum_if_carry;
  logic        select_difference_if_borrow;
  logic        select_average;
  logic        average_signed;
  logic        select_min_signed;
  logic        select_max_signed;
  logic        select_min_unsigned;
  logic        select_max_unsigned;
  logic        select_equal;
  logic        select_greater_signed;
  logic        select_greater_unsigned;
  logic [7:0]  logic_table;

  assign {subtract, carry_in, carry_kill, lane_format,
          select_sum, select_signed_saturate, select_add_unsigned_saturate,
          select_sum_if_carry, select_difference_if_borrow,
          select_average, average_signed,
          select_min_signed, select_max_signed, select_min_unsigned, select_max_unsigned,
          select_equal, select_greater_signed, select_greater_unsigned,
          logic_table} = control;

  // ---------------------------------------------------------------------------
  // Lane layout
  // ---------------------------------------------------------------------------

  logic [3:0] lane_top;

  assign lane_top = {1'b1, carry_kill};

  // ---------------------------------------------------------------------------
  // Adder
  // ---------------------------------------------------------------------------

  logic [31:0] b_effective;
  logic [31:0] sum;
  logic [31:0] sum_no_carry;
  logic [3:0]  sign_carry;
  logic [3:0]  byte_carry;

  assign b_effective = b ^ {32{subtract}};

  vdp_prefix_adder u_adder (
    .a            (a),
    .b            (b_effective),
    .carry_in     (carry_in),
    .carry_kill   (carry_kill),
    .sum          (sum),
    .sum_no_carry (sum_no_carry),
    .sign_carry   (sign_carry),
    .byte_carry   (byte_carry)
  );

  // ---------------------------------------------------------------------------
  // Byte and lane status
  // ---------------------------------------------------------------------------

  // The true sign is bit n of the (n+1)-bit sum, which gives the signed
  // less-than of a - b and the sign of a saturated result.
  logic [3:0] byte_true_sign;
  logic [3:0] byte_overflow;
  logic [3:0] byte_equal;
  logic [3:0] lane_carry;
  logic [3:0] lane_true_sign;
  logic [3:0] lane_overflow;
  logic [3:0] lane_equal;

  for (genvar k = 0; k < 4; k++) begin : g_byte_status
    assign byte_true_sign[k] = a[8*k+7] ^ b_effective[8*k+7] ^ byte_carry[k];
    assign byte_overflow[k]  = sign_carry[k] ^ byte_carry[k];
    assign byte_equal[k]     = ~|(a[8*k+7:8*k] ^ b[8*k+7:8*k]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_status
    localparam int HALF_TOP  = k | 1;
    localparam int HALF_BASE = k & 2;

    assign lane_carry[k]     = (lane_format[0] & byte_carry[k])     | (lane_format[1] & byte_carry[HALF_TOP])     | (lane_format[2] & byte_carry[3]);
    assign lane_true_sign[k] = (lane_format[0] & byte_true_sign[k]) | (lane_format[1] & byte_true_sign[HALF_TOP]) | (lane_format[2] & byte_true_sign[3]);
    assign lane_overflow[k]  = (lane_format[0] & byte_overflow[k])  | (lane_format[1] & byte_overflow[HALF_TOP])  | (lane_format[2] & byte_overflow[3]);
    assign lane_equal[k]     = (lane_format[0] & byte_equal[k])     | (lane_format[1] & byte_equal[HALF_BASE] & byte_equal[HALF_TOP]) | (lane_format[2] & (&byte_equal));
  end

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_result
    localparam int HALF = k / 2;

    logic [7:0] a_byte;
    logic [7:0] b_byte;
    logic [7:0] sum_byte;
    logic [7:0] average_byte;
    logic [7:0] logic_byte;
    logic [7:0] fill_byte;
    logic [3:0] table_bits;
    logic       carry;
    logic       negative;
    logic       overflow;
    logic       equal;
    logic       upper_bit;
    logic       keep_sum;
    logic       keep_difference;
    logic       keep_a;
    logic       keep_b;
    logic       fill_low;
    logic       fill_high;

    assign a_byte   = a[8*k+7:8*k];
    assign b_byte   = b[8*k+7:8*k];
    assign sum_byte = sum[8*k+7:8*k];
    assign carry    = lane_carry[k];
    assign negative = lane_true_sign[k];
    assign overflow = lane_overflow[k];
    assign equal    = lane_equal[k];

    // Bitwise operations and moves, low and high half each with a truth table
    assign table_bits = logic_table[4*HALF+3:4*HALF];
    assign logic_byte = ({8{table_bits[3]}} & a_byte & b_byte)
                      | ({8{table_bits[2]}} & a_byte & ~b_byte)
                      | ({8{table_bits[1]}} & ~a_byte & b_byte)
                      | ({8{table_bits[0]}} & ~a_byte & ~b_byte);

    // Average keeps the byte's carry (AVGU) or true sign (AVGS) at a lane top
    if (k < 3) begin : g_upper
      assign upper_bit = lane_top[k] ? (average_signed ? byte_true_sign[k] : byte_carry[k]) : sum[8*k+8];
    end else begin : g_upper_top
      assign upper_bit = average_signed ? byte_true_sign[k] : byte_carry[k];
    end
    assign average_byte = {upper_bit, sum_byte[7:1]};

    // Lane conditions
    assign keep_sum        = select_sum
                           | (select_signed_saturate & ~overflow)
                           | (select_add_unsigned_saturate & ~carry)
                           | (select_sum_if_carry & carry);
    assign keep_difference = select_difference_if_borrow & ~carry;
    assign keep_a          = (select_min_signed & negative)
                           | (select_max_signed & ~negative)
                           | (select_min_unsigned & ~carry)
                           | (select_max_unsigned & carry);
    assign keep_b          = (select_min_signed & ~negative)
                           | (select_max_signed & negative)
                           | (select_min_unsigned & carry)
                           | (select_max_unsigned & ~carry);

    // Saturation limits and compare masks
    assign fill_low  = (select_signed_saturate & overflow & ~negative)
                     | (select_add_unsigned_saturate & carry)
                     | (select_equal & equal)
                     | (select_greater_signed & ~negative & ~equal)
                     | (select_greater_unsigned & carry & ~equal);
    assign fill_high = (select_signed_saturate & overflow & negative)
                     | (select_add_unsigned_saturate & carry)
                     | (select_equal & equal)
                     | (select_greater_signed & ~negative & ~equal)
                     | (select_greater_unsigned & carry & ~equal);
    assign fill_byte = {lane_top[k] ? fill_high : fill_low, {7{fill_low}}};

    assign result[8*k+7:8*k] = ({8{keep_sum}} & sum_byte)
                             | ({8{keep_difference}} & ~sum_no_carry[8*k+7:8*k])
                             | ({8{keep_a}} & a_byte)
                             | ({8{keep_b}} & b_byte)
                             | ({8{select_average}} & average_byte)
                             | fill_byte
                             | logic_byte;
  end

endmodule
