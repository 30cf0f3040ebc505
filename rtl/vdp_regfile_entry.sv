// =============================================================================
// vdp_regfile_entry.sv : One register file entry with its clock gate
// =============================================================================

module vdp_regfile_entry (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       write_hit,
  input  logic [3:0][31:0] write_data,
  output logic [31:0]      value
);

  logic       entry_clk;
  logic [1:0] port;

  vdp_clock_gate u_gate (
    .clk         (clk),
    .enable      (|write_hit),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // Highest write port wins
  assign port[1] = write_hit[3] | write_hit[2];
  assign port[0] = write_hit[3] | (~write_hit[2] & write_hit[1]);

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= write_data[port];
    end
  end

endmodule
