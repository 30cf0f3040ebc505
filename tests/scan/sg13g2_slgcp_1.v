// =============================================================================
// sg13g2_slgcp_1.v : Clock gate model for the scan simulation
// =============================================================================

// Liberty gives this cell as a statetable, which read_liberty leaves out.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
