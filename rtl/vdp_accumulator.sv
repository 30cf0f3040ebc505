// =============================================================================
// vdp_accumulator.sv : 40-bit accumulator with two addends
// =============================================================================

module vdp_accumulator
  import vdp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                enable,
  input  logic                clear,
  input  logic [ACC_BITS-1:0] addend_x,
  input  logic [ACC_BITS-1:0] addend_y,
  output logic [ACC_BITS-1:0] value
);

  // ---------------------------------------------------------------------------
  // Three-input add
  // ---------------------------------------------------------------------------

  logic [ACC_BITS-1:0] partial_sum;
  logic [ACC_BITS-1:0] partial_carry;
  logic [ACC_BITS-1:0] total;

  assign partial_sum   = value ^ addend_x ^ addend_y;
  assign partial_carry = {(value[ACC_BITS-2:0] & addend_x[ACC_BITS-2:0])
                        | (value[ACC_BITS-2:0] & addend_y[ACC_BITS-2:0])
                        | (addend_x[ACC_BITS-2:0] & addend_y[ACC_BITS-2:0]), 1'b0};
  assign total         = partial_sum + partial_carry;

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------

  logic gated_clk;

  vdp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else begin
      value <= total;
    end
  end

endmodule
