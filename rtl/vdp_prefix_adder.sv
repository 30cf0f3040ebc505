// =============================================================================
// vdp_prefix_adder.sv : Lane-split carry-select adder
// =============================================================================

module vdp_prefix_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry_in,
  input  logic [3:1]  carry_kill,
  output logic [31:0] sum_zero,
  output logic [31:0] sum_one,
  output logic [3:0]  sign_carry_zero,
  output logic [3:0]  sign_carry_one,
  output logic [3:0]  byte_generate,
  output logic [3:0]  byte_propagate,
  output logic [3:0]  carry_into_byte,
  output logic [3:0]  carry_into_byte_no_carry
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
  // Byte sums for both carry inputs
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic [7:0] carry_zero;
    logic [7:0] carry_one;

    assign carry_zero = {group_generate[k][3][6:0], 1'b0};
    assign carry_one  = {group_generate[k][3][6:0] | group_propagate[k][3][6:0], 1'b1};

    assign sum_zero[8*k+7:8*k] = propagate_bit[8*k+7:8*k] ^ carry_zero;
    assign sum_one[8*k+7:8*k]  = propagate_bit[8*k+7:8*k] ^ carry_one;
    assign sign_carry_zero[k]  = carry_zero[7];
    assign sign_carry_one[k]   = carry_one[7];
    assign byte_generate[k]    = group_generate[k][3][7];
    assign byte_propagate[k]   = group_propagate[k][3][7];
  end

  // ---------------------------------------------------------------------------
  // Carries into each byte
  // ---------------------------------------------------------------------------

  // Written flat so that every byte carry is two gates past the byte terms.
  // A killed boundary restarts the lane at carry_in.
  logic [3:0] lane_generate;
  logic [3:0] lane_propagate;

  assign lane_generate[0]  = 1'b0;
  assign lane_propagate[0] = 1'b1;

  assign lane_generate[1]  = ~carry_kill[1] & byte_generate[0];
  assign lane_propagate[1] = carry_kill[1] | byte_propagate[0];

  assign lane_generate[2]  = ~carry_kill[2] & (byte_generate[1]
                           | (~carry_kill[1] & byte_propagate[1] & byte_generate[0]));
  assign lane_propagate[2] = carry_kill[2]
                           | (byte_propagate[1] & (carry_kill[1] | byte_propagate[0]));

  assign lane_generate[3]  = ~carry_kill[3] & (byte_generate[2]
                           | (~carry_kill[2] & byte_propagate[2] & byte_generate[1])
                           | (~carry_kill[2] & ~carry_kill[1] & byte_propagate[2] & byte_propagate[1] & byte_generate[0]));
  assign lane_propagate[3] = carry_kill[3]
                           | (byte_propagate[2] & carry_kill[2])
                           | (byte_propagate[2] & byte_propagate[1] & carry_kill[1])
                           | (byte_propagate[2] & byte_propagate[1] & byte_propagate[0]);

  assign carry_into_byte          = lane_generate | (lane_propagate & {4{carry_in}});
  assign carry_into_byte_no_carry = lane_generate;

endmodule
