// =============================================================================
// vdp_alu.sv : Packed ALU for one slot
// =============================================================================

module vdp_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [29:0] control,
  output logic [31:0] result,
  output logic [3:0]  compare_bits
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
  // Operands
  // ---------------------------------------------------------------------------

  // Operand B arrives already inverted for subtraction, so the adder starts
  // at the register. The true B feeds only the early result legs.
  logic [31:0] b_true;
  logic [3:0]  lane_top;

  assign b_true   = b ^ {32{subtract}};
  assign lane_top = {1'b1, carry_kill};

  // ---------------------------------------------------------------------------
  // Adder
  // ---------------------------------------------------------------------------

  logic [31:0] sum_zero;
  logic [31:0] sum_one;
  logic [3:0]  sign_carry_zero;
  logic [3:0]  sign_carry_one;
  logic [3:0]  byte_generate;
  logic [3:0]  byte_propagate;
  logic [3:0]  carry_into_byte;
  logic [3:0]  carry_into_byte_no_carry;

  vdp_prefix_adder u_adder (
    .a                        (a),
    .b                        (b),
    .carry_in                 (carry_in),
    .carry_kill               (carry_kill),
    .sum_zero                 (sum_zero),
    .sum_one                  (sum_one),
    .sign_carry_zero          (sign_carry_zero),
    .sign_carry_one           (sign_carry_one),
    .byte_generate            (byte_generate),
    .byte_propagate           (byte_propagate),
    .carry_into_byte          (carry_into_byte),
    .carry_into_byte_no_carry (carry_into_byte_no_carry)
  );

  // ---------------------------------------------------------------------------
  // Byte status for both carries into the byte
  // ---------------------------------------------------------------------------

  // The true sign is bit n of the (n+1)-bit sum, which gives the signed
  // less-than of a - b and the sign of a saturated result.
  logic [1:0][3:0] byte_carry;
  logic [1:0][3:0] byte_true_sign;
  logic [1:0][3:0] byte_overflow;
  logic [3:0]      byte_equal;

  for (genvar k = 0; k < 4; k++) begin : g_byte_status
    assign byte_carry[0][k]     = byte_generate[k];
    assign byte_carry[1][k]     = byte_generate[k] | byte_propagate[k];
    assign byte_true_sign[0][k] = a[8*k+7] ^ b[8*k+7] ^ byte_carry[0][k];
    assign byte_true_sign[1][k] = a[8*k+7] ^ b[8*k+7] ^ byte_carry[1][k];
    assign byte_overflow[0][k]  = sign_carry_zero[k] ^ byte_carry[0][k];
    assign byte_overflow[1][k]  = sign_carry_one[k] ^ byte_carry[1][k];
    assign byte_equal[k]        = ~|(a[8*k+7:8*k] ^ b_true[8*k+7:8*k]);
  end

  // ---------------------------------------------------------------------------
  // Lane status
  // ---------------------------------------------------------------------------

  // Every lane status is prepared for both values of the carry into the
  // lane's top byte. That carry (lane_carry_in) is the last signal to arrive
  // and picks between the two results in the final gate.
  logic [1:0][3:0] lane_carry;
  logic [1:0][3:0] lane_true_sign;
  logic [1:0][3:0] lane_overflow;
  logic [3:0]      lane_equal;
  logic [3:0]      lane_carry_in;

  for (genvar k = 0; k < 4; k++) begin : g_lane_status
    localparam int HALF_TOP  = k | 1;
    localparam int HALF_BASE = k & 2;

    for (genvar x = 0; x < 2; x++) begin : g_carry
      assign lane_carry[x][k]     = (lane_format[0] & byte_carry[x][k])     | (lane_format[1] & byte_carry[x][HALF_TOP])     | (lane_format[2] & byte_carry[x][3]);
      assign lane_true_sign[x][k] = (lane_format[0] & byte_true_sign[x][k]) | (lane_format[1] & byte_true_sign[x][HALF_TOP]) | (lane_format[2] & byte_true_sign[x][3]);
      assign lane_overflow[x][k]  = (lane_format[0] & byte_overflow[x][k])  | (lane_format[1] & byte_overflow[x][HALF_TOP])  | (lane_format[2] & byte_overflow[x][3]);
    end

    assign lane_equal[k]    = (lane_format[0] & byte_equal[k]) | (lane_format[1] & byte_equal[HALF_BASE] & byte_equal[HALF_TOP]) | (lane_format[2] & (&byte_equal));
    assign lane_carry_in[k] = (lane_format[0] & carry_into_byte[k]) | (lane_format[1] & carry_into_byte[HALF_TOP]) | (lane_format[2] & carry_into_byte[3]);
  end

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_result
    localparam int HALF = k / 2;

    logic [7:0]      a_byte;
    logic [7:0]      b_byte;
    logic [7:0]      sum_byte;
    logic [7:0]      sum_no_carry_byte;
    logic [7:0]      logic_byte;
    logic [7:0]      early_byte;
    logic [3:0]      table_bits;
    logic            next_sum_bit;
    logic            equal;
    logic [1:0][7:0] late_byte;
    logic [1:0]      fill_low;

    assign a_byte            = a[8*k+7:8*k];
    assign b_byte            = b_true[8*k+7:8*k];
    assign sum_byte          = carry_into_byte[k] ? sum_one[8*k+7:8*k] : sum_zero[8*k+7:8*k];
    assign sum_no_carry_byte = carry_into_byte_no_carry[k] ? sum_one[8*k+7:8*k] : sum_zero[8*k+7:8*k];
    assign equal             = lane_equal[k];

    if (k < 3) begin : g_next
      assign next_sum_bit = carry_into_byte[k+1] ? sum_one[8*k+8] : sum_zero[8*k+8];
    end else begin : g_next_top
      assign next_sum_bit = 1'b0;
    end

    // Bitwise operations and moves, low and high half each with a truth table
    assign table_bits = logic_table[4*HALF+3:4*HALF];
    assign logic_byte = ({8{table_bits[3]}} & a_byte & b_byte)
                      | ({8{table_bits[2]}} & a_byte & ~b_byte)
                      | ({8{table_bits[1]}} & ~a_byte & b_byte)
                      | ({8{table_bits[0]}} & ~a_byte & ~b_byte);

    assign early_byte = logic_byte | {8{select_equal & equal}};

    // Result for each value of the carry into the lane's top byte
    for (genvar x = 0; x < 2; x++) begin : g_carry
      logic carry;
      logic negative;
      logic overflow;
      logic upper_bit;
      logic keep_sum;
      logic keep_difference;
      logic keep_a;
      logic keep_b;
      logic fill_high;

      assign carry    = lane_carry[x][k];
      assign negative = lane_true_sign[x][k];
      assign overflow = lane_overflow[x][k];

      // Average keeps the lane's carry (AVGU) or true sign (AVGS) at its top
      assign upper_bit = lane_top[k] ? (average_signed ? negative : carry) : next_sum_bit;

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
      assign fill_low[x] = (select_signed_saturate & overflow & ~negative)
                         | (select_add_unsigned_saturate & carry)
                         | (select_greater_signed & ~negative & ~equal)
                         | (select_greater_unsigned & carry & ~equal);
      assign fill_high   = (select_signed_saturate & overflow & negative)
                         | (select_add_unsigned_saturate & carry)
                         | (select_greater_signed & ~negative & ~equal)
                         | (select_greater_unsigned & carry & ~equal);

      assign late_byte[x] = ({8{keep_sum}} & sum_byte)
                          | ({8{keep_difference}} & ~sum_no_carry_byte)
                          | ({8{keep_a}} & a_byte)
                          | ({8{keep_b}} & b_byte)
                          | ({8{select_average}} & {upper_bit, sum_byte[7:1]})
                          | {lane_top[k] ? fill_high : fill_low[x], {7{fill_low[x]}}};
    end

    assign result[8*k+7:8*k] = early_byte | (lane_carry_in[k] ? late_byte[1] : late_byte[0]);

    // Compare bit for the flags, kept apart from the result
    assign compare_bits[k] = (select_equal & equal) | (lane_carry_in[k] ? fill_low[1] : fill_low[0]);
  end

endmodule
