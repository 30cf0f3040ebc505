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
  output logic [31:0] imm_operand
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

endmodule
