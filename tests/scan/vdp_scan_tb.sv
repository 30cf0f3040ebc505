// =============================================================================
// vdp_scan_tb.sv : Scan shift flush of the vdp netlist
// =============================================================================

`timescale 1ns/1ps

module vdp_scan_tb;

  localparam real PERIOD_NS = 40.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // clk_ctrl_en stays low, so the control domain shifts only if scan_mode
  // opens its clock gate.
  logic         clk               = 1'b0;
  logic         clk_ctrl_en       = 1'b0;
  logic         rst_core_n        = 1'b1;
  logic         rst_ctrl_n        = 1'b1;
  logic         scan_en           = 1'b1;
  logic         scan_mode         = 1'b1;
  logic [7:0]   scan_in           = '0;
  wire  [7:0]   scan_out;

  logic         bundle_valid      = 1'b0;
  logic [3:0]   bundle_slot_valid = '0;
  logic [31:0]  bundle_opcode     = '0;
  logic [19:0]  bundle_dst        = '0;
  logic [19:0]  bundle_src_a      = '0;
  logic [19:0]  bundle_src_b      = '0;
  logic [63:0]  bundle_imm        = '0;
  wire          bundle_ready;
  wire          flags_valid;
  wire  [15:0]  flags_value;

  logic         dma_req_valid     = 1'b0;
  logic         dma_req_write     = 1'b0;
  logic [9:0]   dma_req_addr      = '0;
  logic [63:0]  dma_req_wdata     = '0;
  logic [7:0]   dma_req_wstrb     = '0;
  logic         dma_rsp_ready     = 1'b0;
  wire          dma_req_ready;
  wire          dma_rsp_valid;
  wire  [63:0]  dma_rsp_rdata;

  logic         axi_awvalid       = 1'b0;
  logic [11:0]  axi_awaddr        = '0;
  logic         axi_wvalid        = 1'b0;
  logic [31:0]  axi_wdata         = '0;
  logic [3:0]   axi_wstrb         = '0;
  logic         axi_bready        = 1'b0;
  logic         axi_arvalid       = 1'b0;
  logic [11:0]  axi_araddr        = '0;
  logic         axi_rready        = 1'b0;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  vdp dut (.*);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int          cycles = 0;
  logic [31:0] state  = 32'h1;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +cycles given");
      $finish;
    end
    if ($value$plusargs("seed=%h", state) && state == 0) begin
      state = 32'h1;
    end

    // Both streams are logged at the falling edge, so a chain of N flops
    // shows the bit logged in cycle t on scan_out in cycle t + N.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
