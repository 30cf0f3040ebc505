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
  logic e1_signed;
  logic e1_sad_bytes;
  logic e1_word;

  assign e1_split     = (e1_fmt == FMT_B8);
  assign e1_signed    = (e1_op == OP_MULHS) || (e1_op == OP_MACS);
  assign e1_sad_bytes = (e1_fmt != FMT_H16);
  assign e1_word      = e1_fmt[1];

  // ---------------------------------------------------------------------------
  // E1 partial products and SAD
  // ---------------------------------------------------------------------------

  logic [31:0] e1_sum0;
  logic [31:1] e1_carry0;
  logic [31:0] e1_sum1;
  logic [31:1] e1_carry1;
  logic [16:0] e1_sad;

  vdp_multiplier u_multiplier0 (
    .a           (e1_a[15:0]),
    .b           (e1_b[15:0]),
    .split       (e1_split),
    .signed_mode (e1_signed),
    .sum         (e1_sum0),
    .carry       (e1_carry0)
  );

  vdp_multiplier u_multiplier1 (
    .a           (e1_a[31:16]),
    .b           (e1_b[31:16]),
    .split       (e1_split),
    .signed_mode (e1_signed),
    .sum         (e1_sum1),
    .carry       (e1_carry1)
  );

  vdp_sad u_sad (
    .a     (e1_a),
    .b     (e1_b),
    .bytes (e1_sad_bytes),
    .sum   (e1_sad)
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
  logic [16:0] e2_sad;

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
    e2_op       <= e1_op;
    e2_split    <= e1_split;
    e2_signed   <= e1_signed;
    e2_word     <= e1_word;
    e2_high_acc <= e1_word & e1_imm[5];
    e2_shift    <= e1_imm[4:0];
    e2_sum0     <= e1_sum0;
    e2_carry0   <= e1_carry0;
    e2_sum1     <= e1_sum1;
    e2_carry1   <= e1_carry1;
    e2_sad      <= e1_sad;
  end

  // ---------------------------------------------------------------------------
  // E2 product adders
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

  // In split mode the lower product of each lane is addend x and the upper
  // one addend y, each extended from 16 bits.
  logic e2_extend_low0;
  logic e2_extend_low1;
  logic e2_extend_high0;
  logic e2_extend_high1;

  assign e2_extend_low0  = e2_signed & (e2_split ? e2_product0[15] : e2_product0[31]);
  assign e2_extend_low1  = e2_signed & (e2_split ? e2_product1[15] : e2_product1[31]);
  assign e2_extend_high0 = e2_signed & e2_product0[31];
  assign e2_extend_high1 = e2_signed & e2_product1[31];

  logic [ACC_BITS-1:0] e2_mac_x0;
  logic [ACC_BITS-1:0] e2_mac_x1;
  logic [ACC_BITS-1:0] e2_mac_y0;
  logic [ACC_BITS-1:0] e2_mac_y1;

  assign e2_mac_x0 = {{8{e2_extend_low0}}, e2_split ? {16{e2_extend_low0}} : e2_product0[31:16], e2_product0[15:0]};
  assign e2_mac_x1 = {{8{e2_extend_low1}}, e2_split ? {16{e2_extend_low1}} : e2_product1[31:16], e2_product1[15:0]};
  assign e2_mac_y0 = e2_split ? {{24{e2_extend_high0}}, e2_product0[31:16]} : '0;
  assign e2_mac_y1 = e2_split ? {{24{e2_extend_high1}}, e2_product1[31:16]} : '0;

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
  assign e2_addend_x0   = e2_sada ? {{(ACC_BITS-17){1'b0}}, e2_sad} : e2_mac_x0;
  assign e2_addend_y0   = e2_sada ? '0 : e2_mac_y0;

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

  // Rounding shift, ties up: {x, 0} >>> sh then + 1 and >> 1, which adds bit
  // sh-1 of x to x >>> sh and leaves x unchanged for sh = 0.
  function automatic logic [ACC_BITS-1:0] round_shift(logic [ACC_BITS-1:0] value, logic [4:0] amount);
    logic [ACC_BITS:0] shifted;
    shifted = $signed({value, 1'b0}) >>> amount;
    return shifted[ACC_BITS:1] + {{(ACC_BITS-1){1'b0}}, shifted[0]};
  endfunction

  function automatic logic [15:0] saturate16(logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1:15] == {(ACC_BITS-15){value[ACC_BITS-1]}}) begin
      return value[15:0];
    end
    return {value[ACC_BITS-1], {15{~value[ACC_BITS-1]}}};
  endfunction

  function automatic logic [31:0] saturate32(logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1:31] == {(ACC_BITS-31){value[ACC_BITS-1]}}) begin
      return value[31:0];
    end
    return {value[ACC_BITS-1], {31{~value[ACC_BITS-1]}}};
  endfunction

  logic [ACC_BITS-1:0] e2_rounded0;
  logic [ACC_BITS-1:0] e2_rounded1;
  logic [31:0]         e2_rdacc;

  assign e2_rounded0 = round_shift(e2_high_acc ? acc1 : acc0, e2_shift);
  assign e2_rounded1 = round_shift(acc1, e2_shift);
  assign e2_rdacc    = e2_word ? saturate32(e2_rounded0) : {saturate16(e2_rounded1), saturate16(e2_rounded0)};

  // ---------------------------------------------------------------------------
  // E3 result register
  // ---------------------------------------------------------------------------

  logic [31:0] e2_result;

  always_comb begin
    case (e2_op)
      OP_MULLO:           e2_result = e2_mul_low;
      OP_MULHS, OP_MULHU: e2_result = e2_mul_high;
      OP_RDACC:           e2_result = e2_rdacc;
      OP_SAD:             e2_result = {15'd0, e2_sad};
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
