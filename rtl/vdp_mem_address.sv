// =============================================================================
// vdp_mem_address.sv : Load/store address and SRAM set for one slot
// =============================================================================

module vdp_mem_address (
  input  logic        write,
  input  logic        bank_map,
  input  logic [31:0] base,
  input  logic [15:0] offset,
  output logic [5:0]  sram_set,
  output logic [3:0]  predicted_banks,
  output logic        window,
  output logic [1:0]  bank,
  output logic [1:0]  byte_offset,
  output logic [7:0]  row_first,
  output logic [7:0]  row_next
);

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // The sum is written out as a Kogge-Stone tree because the bank use, the
  // conflict and the DMA grant all wait for it within one cycle, and a mapped
  // ripple adder takes most of that cycle at the slow corner.
  function automatic logic [12:0] prefix_sum(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] generate_bits;
    logic [12:0] propagate_bits;
    logic [12:0] group_generate;
    logic [12:0] group_propagate;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 13; distance = distance * 2) begin
      for (int k = 12; k >= distance; k--) begin
        group_generate[k]  = group_generate[k] | (group_propagate[k] & group_generate[k-distance]);
        group_propagate[k] = group_propagate[k] & group_propagate[k-distance];
      end
    end
    prefix_sum = propagate_bits ^ {group_generate[11:0], 1'b0};
  endfunction

  // Only the low 13 bits are decoded
  logic [12:0] address;

  assign address = prefix_sum(base[12:0], offset[12:0]);

  // The second word of an access that starts in bank 3 lies in the next row.
  // Its row is taken from base + offset + 4 through one carry-save step, so it
  // does not wait for the main sum.
  logic [12:0] save_sum;
  logic [12:0] save_carry;
  logic [12:0] address_next;

  always_comb begin
    save_sum   = base[12:0] ^ offset[12:0] ^ 13'h0004;
    save_carry = {(base[11:0] & offset[11:0]) | ((base[11:0] | offset[11:0]) & 12'h004), 1'b0};
  end

  assign address_next = prefix_sum(save_sum, save_carry);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // Bits 3:0 of the sum settle after a 4-bit carry, long before the region
  // bit. The DMA grant takes the banks from them alone, so a buffer access is
  // treated as a window access with the same low bits.
  logic       split;
  logic [3:0] bank_first;
  logic [3:0] bank_second;

  assign split = !write && address[1:0] != 2'b00;

  always_comb begin
    bank_first  = 4'b0001 << address[3:2];
    bank_second = split ? (4'b0001 << (address[3:2] + 2'd1)) : 4'b0000;
  end

  assign predicted_banks = bank_first | bank_second;

  assign window      = ~address[12];
  assign bank        = address[3:2];
  assign byte_offset = window && !write ? address[1:0] : 2'b00;
  assign row_first   = window ? address[11:4] : address[9:2];
  assign row_next    = address_next[11:4];

  // SRAMs 4 and 5 are the buffers, swapped by bank_map
  assign sram_set[3:0] = window ? predicted_banks : 4'b0000;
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
