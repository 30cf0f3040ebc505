// =============================================================================
// vdp_decode.sv : Operation decode for one slot
// =============================================================================

module vdp_decode
  import vdp_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic        slot_valid,
  input  logic [7:0]  opcode,
  input  logic [4:0]  dst,
  input  logic [15:0] imm,
  output logic [4:0]  op,
  output logic [1:0]  fmt,
  output logic        write,
  output logic        class_alu,
  output logic        class_shift,
  output logic        class_long,
  output logic        compare,
  output logic        unit_valid,
  output logic        memory,
  output logic        store,
  output logic        use_imm,
  output logic        invert_b,
  output logic [31:0] imm_operand,
  output logic [29:0] alu_control,
  output logic [12:0] shift_control
);

  localparam bit MAC_SLOT = (SLOT < 2);

  logic immsel;
  logic alu_op;
  logic writes_register;
  logic long_op;
  logic shift_op;
  logic unit_op;
  logic ignores_immsel;

  assign op     = opcode[4:0];
  assign fmt    = opcode[7:6];
  assign immsel = opcode[5];
  assign alu_op = (op <= OP_MOVHI);

  // ---------------------------------------------------------------------------
  // Classes by slot kind
  // ---------------------------------------------------------------------------

  if (MAC_SLOT) begin : g_mac
    assign long_op         = (op == OP_MULLO) | (op == OP_MULHS) | (op == OP_MULHU) | (op == OP_RDACC) | (op == OP_SAD);
    assign shift_op        = 1'b0;
    assign unit_op         = (op >= OP_MULLO) & (op <= OP_SADA);
    assign writes_register = alu_op | long_op;
    assign ignores_immsel  = (op == OP_RDACC);
    assign memory          = 1'b0;
    assign store           = 1'b0;
  end else begin : g_shift
    assign long_op         = (op == OP_LD);
    assign shift_op        = (op >= OP_SHL) & (op <= OP_SHUF);
    assign unit_op         = shift_op;
    assign writes_register = (op != OP_ST);
    assign ignores_immsel  = (op >= OP_PACKSS) & (op <= OP_LD);
    assign memory          = slot_valid & ((op == OP_LD) | (op == OP_ST));
    assign store           = (op == OP_ST);
  end

  // Writes to indices at or above NUM_REGS are dropped here, so no later
  // stage or forwarding compare sees them.
  assign write       = slot_valid & writes_register & ({1'b0, dst} < 6'(NUM_REGS));
  assign class_alu   = alu_op;
  assign class_shift = shift_op;
  assign class_long  = long_op;
  assign compare     = slot_valid & (op >= OP_CMPEQ) & (op <= OP_CMPGTU);
  assign unit_valid  = slot_valid & unit_op;

  // ---------------------------------------------------------------------------
  // Immediate operand
  // ---------------------------------------------------------------------------

  // MOVHI takes its upper half from operand B, which carries the immediate
  assign use_imm = (op == OP_MOVHI) | (immsel & ~ignores_immsel);

  always_comb begin
    if (op == OP_MOVHI) begin
      imm_operand = {imm, 16'h0000};
    end else begin
      unique case (fmt)
        FMT_B8:  imm_operand = {4{imm[7:0]}};
        FMT_H16: imm_operand = {2{imm}};
        default: imm_operand = {{16{imm[15]}}, imm};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // ALU controls
  // ---------------------------------------------------------------------------

  // Every ALU control is decoded here and registered for E1, so the E1 adder
  // and result select see only flip-flop outputs.
  logic        alu_subtract;
  logic        alu_carry_in;
  logic [3:1]  alu_carry_kill;
  logic [2:0]  alu_lane_format;
  logic        alu_select_sum;
  logic        alu_select_signed_saturate;
  logic        alu_select_add_unsigned_saturate;
  logic        alu_select_sum_if_carry;
  logic        alu_select_difference_if_borrow;
  logic        alu_select_average;
  logic        alu_average_signed;
  logic        alu_select_min_signed;
  logic        alu_select_max_signed;
  logic        alu_select_min_unsigned;
  logic        alu_select_max_unsigned;
  logic        alu_select_equal;
  logic        alu_select_greater_signed;
  logic        alu_select_greater_unsigned;
  logic [7:0]  alu_logic_table;
  logic        format_b8;
  logic        format_h16;

  assign format_b8  = (fmt == FMT_B8);
  assign format_h16 = (fmt == FMT_H16);

  assign alu_lane_format = {~format_b8 & ~format_h16, format_h16, format_b8};
  assign alu_carry_kill  = {format_b8, format_b8 | format_h16, format_b8};

  always_comb begin
    unique case (op)
      OP_SUB, OP_SUBSS, OP_SUBUS,
      OP_MINS, OP_MINU, OP_MAXS, OP_MAXU,
      OP_ABSDU, OP_CMPEQ, OP_CMPGTS, OP_CMPGTU: alu_subtract = 1'b1;
      default:                                   alu_subtract = 1'b0;
    endcase
  end

  // Operand B is registered inverted for subtraction. Units other than the
  // ALU never see such an operation, so they read the register unchanged.
  assign invert_b     = alu_subtract;
  assign alu_carry_in = alu_subtract | (op == OP_AVGU) | (op == OP_AVGS);

  assign alu_select_sum                   = (op == OP_ADD) | (op == OP_SUB);
  assign alu_select_signed_saturate       = (op == OP_ADDSS) | (op == OP_SUBSS);
  assign alu_select_add_unsigned_saturate = (op == OP_ADDUS);
  assign alu_select_sum_if_carry          = (op == OP_SUBUS) | (op == OP_ABSDU);
  assign alu_select_difference_if_borrow  = (op == OP_ABSDU);
  assign alu_select_average               = (op == OP_AVGU) | (op == OP_AVGS);
  assign alu_average_signed               = (op == OP_AVGS);
  assign alu_select_min_signed            = (op == OP_MINS);
  assign alu_select_max_signed            = (op == OP_MAXS);
  assign alu_select_min_unsigned          = (op == OP_MINU);
  assign alu_select_max_unsigned          = (op == OP_MAXU);
  assign alu_select_equal                 = (op == OP_CMPEQ);
  assign alu_select_greater_signed        = (op == OP_CMPGTS);
  assign alu_select_greater_unsigned      = (op == OP_CMPGTU);

  // Truth tables over (a, b) for the high and low half, entry 3 for a = b = 1
  always_comb begin
    unique case (op)
      OP_AND:   alu_logic_table = 8'h88;
      OP_OR:    alu_logic_table = 8'hEE;
      OP_XOR:   alu_logic_table = 8'h66;
      OP_ANDN:  alu_logic_table = 8'h44;
      OP_MOV:   alu_logic_table = 8'hAA;
      OP_MOVHI: alu_logic_table = 8'hAC;
      default:  alu_logic_table = 8'h00;
    endcase
  end

  assign alu_control = {alu_subtract, alu_carry_in, alu_carry_kill, alu_lane_format,
                        alu_select_sum, alu_select_signed_saturate, alu_select_add_unsigned_saturate,
                        alu_select_sum_if_carry, alu_select_difference_if_borrow,
                        alu_select_average, alu_average_signed,
                        alu_select_min_signed, alu_select_max_signed, alu_select_min_unsigned, alu_select_max_unsigned,
                        alu_select_equal, alu_select_greater_signed, alu_select_greater_unsigned,
                        alu_logic_table};

  // ---------------------------------------------------------------------------
  // Shifter controls
  // ---------------------------------------------------------------------------

  // Registered for E1 like the ALU controls. Packs never use 8-bit lanes,
  // because a B8 pack narrows 16-bit source lanes.
  if (MAC_SLOT) begin : g_no_shifter
    assign shift_control = '0;
  end else begin : g_shifter
    logic shift_select_left;
    logic shift_select_left_saturate;
    logic shift_select_right;
    logic shift_select_pack_signed;
    logic shift_select_pack_unsigned;
    logic shift_select_shuffle;
    logic shift_left;
    logic shift_arithmetic;
    logic shift_rounding;
    logic shift_amount_from_imm;
    logic shift_lanes8;
    logic shift_lanes16;
    logic shift_lanes32;

    assign shift_select_left          = (op == OP_SHL);
    assign shift_select_left_saturate = (op == OP_SHLSS);
    assign shift_select_right         = (op == OP_SHRL) | (op == OP_SHRA) | (op == OP_SHRAR);
    assign shift_select_pack_signed   = (op == OP_PACKSS);
    assign shift_select_pack_unsigned = (op == OP_PACKUS);
    assign shift_select_shuffle       = (op == OP_SHUF);

    assign shift_left            = shift_select_left | shift_select_left_saturate;
    assign shift_amount_from_imm = shift_select_pack_signed | shift_select_pack_unsigned;
    assign shift_arithmetic      = (op == OP_SHRA) | (op == OP_SHRAR) | shift_amount_from_imm;
    assign shift_rounding        = (op == OP_SHRAR) | shift_amount_from_imm;

    assign shift_lanes8  = format_b8 & (op >= OP_SHL) & (op <= OP_SHRAR);
    assign shift_lanes32 = fmt[1];
    assign shift_lanes16 = ~shift_lanes8 & ~shift_lanes32;

    assign shift_control = {shift_select_left, shift_select_left_saturate, shift_select_right,
                            shift_select_pack_signed, shift_select_pack_unsigned, shift_select_shuffle,
                            shift_left, shift_arithmetic, shift_rounding, shift_amount_from_imm,
                            shift_lanes8, shift_lanes16, shift_lanes32};
  end

endmodule
