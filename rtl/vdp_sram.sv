// =============================================================================
// vdp_sram.sv : 256x32 single-port SRAM macro wrapper
// =============================================================================

module vdp_sram (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] bit_mask,
  output logic [31:0] read_data
);

  // Memory enable held low through scan shift and from the fall of the core
  // reset pin. The pin takes the enable low at once, so the edge after the
  // fall sees the whole access or none, and the later edges none while the
  // request registers clear. Every other pin moves only at clock edges.
  logic enable;

  assign enable = request & ~scan_mode & rst_pin_n;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
