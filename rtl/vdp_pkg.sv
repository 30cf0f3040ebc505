// =============================================================================
// vdp_pkg.sv : Rangeley-VDP sizes and instruction encoding
// =============================================================================

package vdp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  parameter int NUM_REGS    = 16;
  parameter int NUM_SLOTS   = 4;
  parameter int REG_BITS    = 5;
  parameter int IMM_BITS    = 16;
  parameter int ACC_BITS    = 40;
  parameter int FLAG_BITS   = 4;

  // ---------------------------------------------------------------------------
  // Opcode fields
  // ---------------------------------------------------------------------------

  // opcode[7:6] lane format, opcode[5] operand B from the immediate,
  // opcode[4:0] operation
  typedef enum logic [1:0] {
    FMT_B8  = 2'd0,
    FMT_H16 = 2'd1,
    FMT_W32 = 2'd2,
    FMT_RSV = 2'd3
  } fmt_e;

  // Packed ALU, every slot
  localparam logic [4:0] OP_ADD    = 5'h00;
  localparam logic [4:0] OP_ADDSS  = 5'h01;
  localparam logic [4:0] OP_ADDUS  = 5'h02;
  localparam logic [4:0] OP_SUB    = 5'h03;
  localparam logic [4:0] OP_SUBSS  = 5'h04;
  localparam logic [4:0] OP_SUBUS  = 5'h05;
  localparam logic [4:0] OP_AVGU   = 5'h06;
  localparam logic [4:0] OP_AVGS   = 5'h07;
  localparam logic [4:0] OP_MINS   = 5'h08;
  localparam logic [4:0] OP_MINU   = 5'h09;
  localparam logic [4:0] OP_MAXS   = 5'h0A;
  localparam logic [4:0] OP_MAXU   = 5'h0B;
  localparam logic [4:0] OP_ABSDU  = 5'h0C;
  localparam logic [4:0] OP_CMPEQ  = 5'h0D;
  localparam logic [4:0] OP_CMPGTS = 5'h0E;
  localparam logic [4:0] OP_CMPGTU = 5'h0F;
  localparam logic [4:0] OP_AND    = 5'h10;
  localparam logic [4:0] OP_OR     = 5'h11;
  localparam logic [4:0] OP_XOR    = 5'h12;
  localparam logic [4:0] OP_ANDN   = 5'h13;
  localparam logic [4:0] OP_MOV    = 5'h14;
  localparam logic [4:0] OP_MOVHI  = 5'h15;

  // Multiplier and SAD, slots 0 and 1
  localparam logic [4:0] OP_MULLO  = 5'h16;
  localparam logic [4:0] OP_MULHS  = 5'h17;
  localparam logic [4:0] OP_MULHU  = 5'h18;
  localparam logic [4:0] OP_MACS   = 5'h19;
  localparam logic [4:0] OP_MACU   = 5'h1A;
  localparam logic [4:0] OP_ACCZ   = 5'h1B;
  localparam logic [4:0] OP_RDACC  = 5'h1C;
  localparam logic [4:0] OP_SAD    = 5'h1D;
  localparam logic [4:0] OP_SADA   = 5'h1E;

  // Shifter and load/store, slots 2 and 3
  localparam logic [4:0] OP_SHL    = 5'h16;
  localparam logic [4:0] OP_SHLSS  = 5'h17;
  localparam logic [4:0] OP_SHRL   = 5'h18;
  localparam logic [4:0] OP_SHRA   = 5'h19;
  localparam logic [4:0] OP_SHRAR  = 5'h1A;
  localparam logic [4:0] OP_PACKSS = 5'h1B;
  localparam logic [4:0] OP_PACKUS = 5'h1C;
  localparam logic [4:0] OP_SHUF   = 5'h1D;
  localparam logic [4:0] OP_LD     = 5'h1E;
  localparam logic [4:0] OP_ST     = 5'h1F;

  // ---------------------------------------------------------------------------
  // Result latency classes, in pipeline slots
  // ---------------------------------------------------------------------------

  localparam int LAT_ALU   = 1;
  localparam int LAT_SHIFT = 2;
  localparam int LAT_LONG  = 3;

  // ---------------------------------------------------------------------------
  // Control registers, byte addresses
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_CONTROL     = 12'h008;
  localparam logic [11:0] ADDR_BANK_MAP    = 12'h00C;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h010;
  localparam logic [11:0] ADDR_REG_WINDOW  = 12'h100;

  localparam logic [15:0] ID_PART    = 16'h5644;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
