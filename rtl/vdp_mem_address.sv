// =============================================================================
// vdp_mem_address.sv : Load/store address and SRAM set for one slot
// =============================================================================

module vdp_mem_address (
  input  logic        write,
  input  logic        bank_map,
  input  logic [31:0] base,
  input  logic [15:0] offset,
  output logic [5:0]  sram_set,
  output logic        window,
  output logic [1:0]  bank,
  output logic [1:0]  byte_offset,
  output logic [7:0]  row_first,
  output logic [7:0]  row_next
);

  // Only the low 13 bits of the byte address are decoded
  logic [12:0] offset_low;
  logic [12:0] address;
  logic [12:0] address_next;
  logic        unaligned;
  logic [3:0]  bank_first;
  logic [3:0]  bank_second;

  assign offset_low = offset[12:0];

  // The row of the following word is added in parallel to keep it off the
  // carry chain of the main sum.
  assign address      = base[12:0] + offset_low;
  assign address_next = base[12:0] + offset_low + 13'h0010;

  assign window      = ~address[12];
  assign bank        = address[3:2];
  assign byte_offset = (window && !write) ? address[1:0] : 2'b00;
  assign unaligned   = byte_offset != 2'b00;
  assign row_first   = window ? address[11:4] : address[9:2];
  assign row_next    = address_next[11:4];

  // Window banks touched
  always_comb begin
    bank_first  = 4'b0001 << bank;
    bank_second = unaligned ? (4'b0001 << (bank + 2'd1)) : 4'b0000;
  end

  // SRAMs 4 and 5 are the buffers, swapped by bank_map
  assign sram_set[3:0] = window ? (bank_first | bank_second) : 4'b0000;
  assign sram_set[4]   = ~window & ~bank_map;
  assign sram_set[5]   = ~window & bank_map;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] unused_base;
  logic [2:0]  unused_offset;
  logic [4:0]  unused_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_base   = base[31:13];
  assign unused_offset = offset[15:13];
  assign unused_next   = {address_next[12], address_next[3:0]};

endmodule
