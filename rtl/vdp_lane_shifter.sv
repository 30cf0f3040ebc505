// =============================================================================
// vdp_lane_shifter.sv : Right shifter for 8, 16 or 32-bit lanes
// =============================================================================

module vdp_lane_shifter (
  input  logic [31:0] data,
  input  logic [4:0]  amount,
  input  logic        lanes8,
  input  logic        lanes32,
  input  logic        arithmetic,
  output logic [31:0] shifted,
  output logic [3:0]  round
);

  // ---------------------------------------------------------------------------
  // Fill bits
  // ---------------------------------------------------------------------------

  logic [3:0] fill;

  for (genvar i = 0; i < 4; i++) begin : g_fill
    assign fill[i] = arithmetic & (lanes8 ? data[8*i+7] : (lanes32 ? data[31] : data[16*(i/2)+15]));
  end

  // ---------------------------------------------------------------------------
  // Shift stages
  // ---------------------------------------------------------------------------

  // Stage k shifts by 2^k. A bit whose source lies beyond the top of its own
  // lane takes the fill bit. round[i] follows the last bit shifted out below
  // the lane that starts at byte i, which is bit amount-1 of that lane.
  logic [5:0][31:0] stage;
  logic [5:0][3:0]  last_out;

  assign stage[0]    = data;
  assign last_out[0] = '0;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    localparam int STEP = 1 << k;

    for (genvar p = 0; p < 32; p++) begin : g_bit
      localparam bit INSIDE8  = (p % 8) + STEP < 8;
      localparam bit INSIDE16 = (p % 16) + STEP < 16;
      localparam bit INSIDE32 = p + STEP < 32;

      if (INSIDE32) begin : g_source
        logic in_lane;

        assign in_lane       = lanes8 ? INSIDE8 : (lanes32 ? INSIDE32 : INSIDE16);
        assign stage[k+1][p] = ~amount[k] ? stage[k][p] : (in_lane ? stage[k][p+STEP] : fill[p/8]);
      end else begin : g_top
        assign stage[k+1][p] = ~amount[k] ? stage[k][p] : fill[p/8];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_round
      if (8*i + STEP - 1 < 32) begin : g_track
        assign last_out[k+1][i] = amount[k] ? stage[k][8*i+STEP-1] : last_out[k][i];
      end else begin : g_hold
        assign last_out[k+1][i] = last_out[k][i];
      end
    end
  end

  assign shifted = stage[5];
  assign round   = last_out[5];

endmodule
