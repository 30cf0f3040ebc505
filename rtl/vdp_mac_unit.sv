// =============================================================================
// vdp_mac_unit.sv : Multiply, accumulate and SAD unit of slots 0 and 1
// =============================================================================

module vdp_mac_unit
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
  output logic [31:0] e3_result
);

  // ---------------------------------------------------------------------------
  // E1 decode
  // ---------------------------------------------------------------------------

  // W32 and the reserved format multiply as H16 and take RDACC as W32. SAD
  // runs on bytes in every format except H16.
  logic e1_split;
  logic e1_accumulate;
  logic e1_signed;
  logic e1_sad_bytes;
  logic e1_word;

  assign e1_split      = (e1_fmt == FMT_B8);
  assign e1_accumulate = (e1_op == OP_MACS) || (e1_op == OP_MACU);
  assign e1_signed     = (e1_op == OP_MULHS) || (e1_op == OP_MACS);
  assign e1_sad_bytes  = (e1_fmt != FMT_H16);
  assign e1_word       = e1_fmt[1];

  // ---------------------------------------------------------------------------
  // E1 partial products and SAD
  // ---------------------------------------------------------------------------

  logic [31:0] e1_sum0;
  logic [31:1] e1_carry0;
  logic [31:0] e1_sum1;
  logic [31:1] e1_carry1;
  logic [16:0] e1_sad_sum;
  logic [16:0] e1_sad_carry;

  vdp_multiplier u_multiplier0 (
    .a           (e1_a[15:0]),
    .b           (e1_b[15:0]),
    .split       (e1_split),
    .accumulate  (e1_accumulate),
    .signed_mode (e1_signed),
    .sum         (e1_sum0),
    .carry       (e1_carry0)
  );

  vdp_multiplier u_multiplier1 (
    .a           (e1_a[31:16]),
    .b           (e1_b[31:16]),
    .split       (e1_split),
    .accumulate  (e1_accumulate),
    .signed_mode (e1_signed),
    .sum         (e1_sum1),
    .carry       (e1_carry1)
  );

  vdp_sad u_sad (
    .a     (e1_a),
    .b     (e1_b),
    .bytes (e1_sad_bytes),
    .sum   (e1_sad_sum),
    .carry (e1_sad_carry)
  );

  // ---------------------------------------------------------------------------
  // E2 stage registers
  // ---------------------------------------------------------------------------

  logic        e2_valid;
  logic [4:0]  e2_op;
  logic        e2_split;
  logic        e2_signed;
  logic        e2_word;
  logic        e2_high_acc;
  logic [4:0]  e2_shift;
  logic [31:0] e2_sum0;
  logic [31:1] e2_carry0;
  logic [31:0] e2_sum1;
  logic [31:1] e2_carry1;
  logic [16:0] e2_sad_sum;
  logic [16:0] e2_sad_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_valid;
    end
  end

  logic e2_clk;

  vdp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid & advance),
    .test_enable (test_enable),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_op        <= e1_op;
    e2_split     <= e1_split;
    e2_signed    <= e1_signed;
    e2_word      <= e1_word;
    e2_high_acc  <= e1_word & e1_imm[5];
    e2_shift     <= e1_imm[4:0];
    e2_sum0      <= e1_sum0;
    e2_carry0    <= e1_carry0;
    e2_sum1      <= e1_sum1;
    e2_carry1    <= e1_carry1;
    e2_sad_sum   <= e1_sad_sum;
    e2_sad_carry <= e1_sad_carry;
  end

  // ---------------------------------------------------------------------------
  // E2 products
  // ---------------------------------------------------------------------------

  // A guard bit between the halves stops the carry in split mode.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] e2_wide0;
  logic [32:0] e2_wide1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] e2_product0;
  logic [31:0] e2_product1;

  assign e2_wide0    = {e2_sum0[31:16], ~e2_split, e2_sum0[15:0]} + {e2_carry0[31:16], 1'b0, e2_carry0[15:1], 1'b0};
  assign e2_wide1    = {e2_sum1[31:16], ~e2_split, e2_sum1[15:0]} + {e2_carry1[31:16], 1'b0, e2_carry1[15:1], 1'b0};
  assign e2_product0 = {e2_wide0[32:17], e2_wide0[15:0]};
  assign e2_product1 = {e2_wide1[32:17], e2_wide1[15:0]};

  logic [31:0] e2_mul_low;
  logic [31:0] e2_mul_high;

  assign e2_mul_low  = e2_split ? {e2_product1[23:16], e2_product1[7:0], e2_product0[23:16], e2_product0[7:0]}
                                : {e2_product1[15:0], e2_product0[15:0]};
  assign e2_mul_high = e2_split ? {e2_product1[31:24], e2_product1[15:8], e2_product0[31:24], e2_product0[15:8]}
                                : {e2_product1[31:16], e2_product0[31:16]};

  // ---------------------------------------------------------------------------
  // E2 accumulate
  // ---------------------------------------------------------------------------

  // The vectors of a signed product add up to the product plus 2^32, and in
  // B8 to the lane's two products plus 2^17, shifted left by 8. Neither
  // vector ever reaches bit 32 (B8: bit 25) with this reduction tree, so
  // filling the addend bits above with ones removes the offset and no
  // carry-propagate add is needed in front of the accumulator. A change to
  // the tree or to the correction constants must keep that property.
  logic [ACC_BITS-1:0] e2_mac_x0;
  logic [ACC_BITS-1:0] e2_mac_x1;
  logic [ACC_BITS-1:0] e2_mac_y0;
  logic [ACC_BITS-1:0] e2_mac_y1;

  assign e2_mac_x0 = e2_split ? {{23{e2_signed}}, e2_sum0[24:8]} : {{8{e2_signed}}, e2_sum0};
  assign e2_mac_x1 = e2_split ? {{23{e2_signed}}, e2_sum1[24:8]} : {{8{e2_signed}}, e2_sum1};
  assign e2_mac_y0 = e2_split ? {23'd0, e2_carry0[24:8]} : {8'd0, e2_carry0, 1'b0};
  assign e2_mac_y1 = e2_split ? {23'd0, e2_carry1[24:8]} : {8'd0, e2_carry1, 1'b0};

  logic e2_mac;
  logic e2_accz;
  logic e2_sada;

  assign e2_mac  = (e2_op == OP_MACS) || (e2_op == OP_MACU);
  assign e2_accz = (e2_op == OP_ACCZ);
  assign e2_sada = (e2_op == OP_SADA);

  logic                e2_acc0_enable;
  logic                e2_acc1_enable;
  logic [ACC_BITS-1:0] e2_addend_x0;
  logic [ACC_BITS-1:0] e2_addend_y0;
  logic [ACC_BITS-1:0] acc0;
  logic [ACC_BITS-1:0] acc1;

  assign e2_acc0_enable = advance & e2_valid & (e2_mac | e2_accz | e2_sada);
  assign e2_acc1_enable = advance & e2_valid & (e2_mac | e2_accz);
  assign e2_addend_x0   = e2_sada ? {{(ACC_BITS-17){1'b0}}, e2_sad_sum} : e2_mac_x0;
  assign e2_addend_y0   = e2_sada ? {{(ACC_BITS-17){1'b0}}, e2_sad_carry} : e2_mac_y0;

  vdp_accumulator u_acc0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (e2_acc0_enable),
    .clear       (e2_accz),
    .addend_x    (e2_addend_x0),
    .addend_y    (e2_addend_y0),
    .value       (acc0)
  );

  vdp_accumulator u_acc1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (e2_acc1_enable),
    .clear       (e2_accz),
    .addend_x    (e2_mac_x1),
    .addend_y    (e2_mac_y1),
    .value       (acc1)
  );

  // ---------------------------------------------------------------------------
  // E2 accumulator read
  // ---------------------------------------------------------------------------

  // x >>> amount fits in width bits when every bit of x from width-1+amount
  // up is a copy of the sign.
  function automatic logic fits(logic [ACC_BITS-1:0] value, logic [4:0] amount, int width);
    logic result;
    result = 1'b1;
    for (int p = width - 1; p < ACC_BITS - 1; p++) begin
      if ((p >= width - 1 + int'(amount)) && (value[p] != value[ACC_BITS-1])) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // Rounding shift, ties up: {x, 0} >>> sh leaves bit sh-1 of x in bit 0,
  // which is then added to x >>> sh. Only the low 32 or 16 bits of the
  // result are formed. The range check works on x itself, so it runs beside
  // the shifter, and the increment can only overflow from the largest
  // positive value, which saturates to that same value.
  logic [ACC_BITS-1:0] e2_source0;
  logic [32:0]         e2_shifted0;
  logic [16:0]         e2_shifted1;

  assign e2_source0  = e2_high_acc ? acc1 : acc0;
  assign e2_shifted0 = 33'($signed({e2_source0, 1'b0}) >>> e2_shift);
  assign e2_shifted1 = 17'($signed({acc1, 1'b0}) >>> e2_shift);

  logic [31:0] e2_rounded0;
  logic [15:0] e2_rounded1;

  assign e2_rounded0 = e2_shifted0[32:1] + {31'd0, e2_shifted0[0]};
  assign e2_rounded1 = e2_shifted1[16:1] + {15'd0, e2_shifted1[0]};

  logic e2_clamp_word;
  logic e2_clamp_half0;
  logic e2_clamp_half1;

  assign e2_clamp_word  = ~fits(e2_source0, e2_shift, 32) | (e2_rounded0[31] & ~e2_shifted0[32]);
  assign e2_clamp_half0 = ~fits(e2_source0, e2_shift, 16) | (e2_rounded0[15] & ~e2_shifted0[16]);
  assign e2_clamp_half1 = ~fits(acc1, e2_shift, 16) | (e2_rounded1[15] & ~e2_shifted1[16]);

  logic [31:0] e2_rdacc_word;
  logic [15:0] e2_rdacc_half0;
  logic [15:0] e2_rdacc_half1;
  logic [31:0] e2_rdacc;

  assign e2_rdacc_word  = e2_clamp_word  ? {e2_source0[ACC_BITS-1], {31{~e2_source0[ACC_BITS-1]}}} : e2_rounded0;
  assign e2_rdacc_half0 = e2_clamp_half0 ? {e2_source0[ACC_BITS-1], {15{~e2_source0[ACC_BITS-1]}}} : e2_rounded0[15:0];
  assign e2_rdacc_half1 = e2_clamp_half1 ? {acc1[ACC_BITS-1], {15{~acc1[ACC_BITS-1]}}} : e2_rounded1;
  assign e2_rdacc       = e2_word ? e2_rdacc_word : {e2_rdacc_half1, e2_rdacc_half0};

  // ---------------------------------------------------------------------------
  // E3 result register
  // ---------------------------------------------------------------------------

  logic [31:0] e2_result;

  always_comb begin
    case (e2_op)
      OP_MULLO:           e2_result = e2_mul_low;
      OP_MULHS, OP_MULHU: e2_result = e2_mul_high;
      OP_RDACC:           e2_result = e2_rdacc;
      OP_SAD:             e2_result = {15'd0, e2_sad_sum + e2_sad_carry};
      default:            e2_result = '0;
    endcase
  end

  logic e3_clk;

  vdp_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid & advance),
    .test_enable (test_enable),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_result <= '0;
    end else begin
      e3_result <= e2_result;
    end
  end

endmodule
