// =============================================================================
// vdp_prefix_adder.sv : Lane-split parallel-prefix adder
// =============================================================================

module vdp_prefix_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry_in,
  input  logic [3:1]  carry_kill,
  output logic [31:0] sum,
  output logic [31:0] sum_no_carry,
  output logic [3:0]  sign_carry,
  output logic [3:0]  byte_carry
);

  // ---------------------------------------------------------------------------
  // Bit generate and propagate
  // ---------------------------------------------------------------------------

  logic [31:0] generate_bit;
  logic [31:0] propagate_bit;

  assign generate_bit  = a & b;
  assign propagate_bit = a ^ b;

  // ---------------------------------------------------------------------------
  // Kogge-Stone prefix inside each byte
  // ---------------------------------------------------------------------------

  // Level l of byte k holds the group from bit j down to bit j-2^l+1, clipped
  // at the byte's bit 0.
  logic [3:0][3:0][7:0] group_generate;
  logic [3:0][3:0][7:0] group_propagate;

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign group_generate[k][0]  = generate_bit[8*k+7:8*k];
    assign group_propagate[k][0] = propagate_bit[8*k+7:8*k];

    for (genvar l = 0; l < 3; l++) begin : g_level
      localparam int SPAN = 1 << l;

      for (genvar j = 0; j < 8; j++) begin : g_bit
        if (j < SPAN) begin : g_pass
          assign group_generate[k][l+1][j]  = group_generate[k][l][j];
          assign group_propagate[k][l+1][j] = group_propagate[k][l][j];
        end else begin : g_combine
          assign group_generate[k][l+1][j]  = group_generate[k][l][j] | (group_propagate[k][l][j] & group_generate[k][l][j-SPAN]);
          assign group_propagate[k][l+1][j] = group_propagate[k][l][j] & group_propagate[k][l][j-SPAN];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte carries
  // ---------------------------------------------------------------------------

  // Carry into byte k is lane_generate | lane_propagate & carry_in, where the
  // lane terms cover the bytes from the lane's lowest byte up to byte k-1. A
  // killed boundary restarts the lane, so its terms become (0, 1).
  logic [3:0] byte_generate;
  logic [3:0] byte_propagate;
  logic [3:0] lane_generate;
  logic [3:0] lane_propagate;
  logic [3:0] carry_into_byte;
  logic [3:0] carry_into_byte_no_carry;

  for (genvar k = 0; k < 4; k++) begin : g_byte_group
    assign byte_generate[k]  = group_generate[k][3][7];
    assign byte_propagate[k] = group_propagate[k][3][7];
  end

  assign lane_generate[0]  = 1'b0;
  assign lane_propagate[0] = 1'b1;

  assign lane_generate[1]  = ~carry_kill[1] & byte_generate[0];
  assign lane_propagate[1] = carry_kill[1] | byte_propagate[0];

  assign lane_generate[2]  = ~carry_kill[2] & (byte_generate[1] | (byte_propagate[1] & lane_generate[1]));
  assign lane_propagate[2] = carry_kill[2] | (byte_propagate[1] & lane_propagate[1]);

  assign lane_generate[3]  = ~carry_kill[3] & (byte_generate[2] | (byte_propagate[2] & lane_generate[2]));
  assign lane_propagate[3] = carry_kill[3] | (byte_propagate[2] & lane_propagate[2]);

  assign carry_into_byte          = lane_generate | (lane_propagate & {4{carry_in}});
  assign carry_into_byte_no_carry = lane_generate;

  // ---------------------------------------------------------------------------
  // Bit carries and sums
  // ---------------------------------------------------------------------------

  logic [31:0] bit_carry;
  logic [31:0] bit_carry_no_carry;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign bit_carry[8*k]          = carry_into_byte[k];
    assign bit_carry_no_carry[8*k] = carry_into_byte_no_carry[k];

    for (genvar j = 1; j < 8; j++) begin : g_bit
      assign bit_carry[8*k+j]          = group_generate[k][3][j-1] | (group_propagate[k][3][j-1] & carry_into_byte[k]);
      assign bit_carry_no_carry[8*k+j] = group_generate[k][3][j-1] | (group_propagate[k][3][j-1] & carry_into_byte_no_carry[k]);
    end

    assign sign_carry[k] = bit_carry[8*k+7];
    assign byte_carry[k] = byte_generate[k] | (byte_propagate[k] & carry_into_byte[k]);
  end

  assign sum          = propagate_bit ^ bit_carry;
  assign sum_no_carry = propagate_bit ^ bit_carry_no_carry;

endmodule
