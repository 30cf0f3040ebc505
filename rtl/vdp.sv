// =============================================================================
// vdp.sv : Rangeley-VDP video datapath top level
// =============================================================================

module vdp
  import vdp_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        clk_ctrl_en,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  // Bundle from decode
  input  logic        bundle_valid,
  input  logic [3:0]  bundle_slot_valid,
  input  logic [31:0] bundle_opcode,
  input  logic [19:0] bundle_dst,
  input  logic [19:0] bundle_src_a,
  input  logic [19:0] bundle_src_b,
  input  logic [63:0] bundle_imm,
  output logic        bundle_ready,

  // Flags to decode
  output logic        flags_valid,
  output logic [15:0] flags_value,

  // Frame DMA
  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic        dma_req_write,
  input  logic [9:0]  dma_req_addr,
  input  logic [63:0] dma_req_wdata,
  input  logic [7:0]  dma_req_wstrb,
  output logic        dma_rsp_valid,
  input  logic        dma_rsp_ready,
  output logic [63:0] dma_rsp_rdata,

  // AXI4-Lite on the control clock
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_ctrl;
  logic core_rst_n;
  logic ctrl_reset_sync_n;
  logic ctrl_clear_n;

  vdp_clock_gate u_ctrl_clock_gate (
    .clk         (clk),
    .enable      (clk_ctrl_en),
    .test_enable (scan_mode),
    .gated_clk   (clk_ctrl)
  );

  vdp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // The control reset clears the slave synchronously and has no
  // asynchronous path into any flip-flop.
  vdp_sync2 u_ctrl_reset_sync (
    .clk (clk_ctrl),
    .d   (rst_ctrl_n),
    .q   (ctrl_reset_sync_n)
  );

  assign ctrl_clear_n = scan_mode ? rst_ctrl_n : ctrl_reset_sync_n;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  logic [1:0]       e1_mem_valid;
  logic [1:0]       e1_mem_write;
  logic [1:0][31:0] e1_mem_base;
  logic [1:0][15:0] e1_mem_offset;
  logic [1:0][31:0] e1_mem_wdata;
  logic             freeze;
  logic [1:0][31:0] e3_load_data;
  logic             dma_bubble_req;
  logic             halt_req;
  logic             dbg_valid;
  logic             dbg_write;
  logic [4:0]       dbg_index;
  logic [31:0]      dbg_wdata;
  logic             core_idle;
  logic [31:0]      dbg_rdata;
  logic             stall_event;

  vdp_core u_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bundle_valid      (bundle_valid),
    .bundle_slot_valid (bundle_slot_valid),
    .bundle_opcode     (bundle_opcode),
    .bundle_dst        (bundle_dst),
    .bundle_src_a      (bundle_src_a),
    .bundle_src_b      (bundle_src_b),
    .bundle_imm        (bundle_imm),
    .bundle_ready      (bundle_ready),
    .flags_valid       (flags_valid),
    .flags_value       (flags_value),
    .e1_mem_valid      (e1_mem_valid),
    .e1_mem_write      (e1_mem_write),
    .e1_mem_base       (e1_mem_base),
    .e1_mem_offset     (e1_mem_offset),
    .e1_mem_wdata      (e1_mem_wdata),
    .freeze            (freeze),
    .e3_load_data      (e3_load_data),
    .dma_bubble_req    (dma_bubble_req),
    .halt_req          (halt_req),
    .dbg_valid         (dbg_valid),
    .dbg_write         (dbg_write),
    .dbg_index         (dbg_index),
    .dbg_wdata         (dbg_wdata),
    .core_idle         (core_idle),
    .dbg_rdata         (dbg_rdata),
    .stall_event       (stall_event)
  );

  // ---------------------------------------------------------------------------
  // Scratchpad and DMA port
  // ---------------------------------------------------------------------------

  logic        bank_map;
  logic        beat_valid;
  logic        beat_write;
  logic [9:0]  beat_address;
  logic [63:0] beat_wdata;
  logic [7:0]  beat_strobe;
  logic        beat_pop;
  logic        return_lower;
  logic        return_upper;
  logic        return_last;
  logic [63:0] return_data;
  logic        queue_busy;
  logic        queue_buffer_busy;
  logic        port_busy;
  logic        port_buffer_busy;

  vdp_scratchpad u_scratchpad (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_pin_n        (rst_core_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .bank_map         (bank_map),
    .e1_mem_valid     (e1_mem_valid),
    .e1_mem_write     (e1_mem_write),
    .e1_mem_base      (e1_mem_base),
    .e1_mem_offset    (e1_mem_offset),
    .e1_mem_wdata     (e1_mem_wdata),
    .freeze           (freeze),
    .e3_load_data     (e3_load_data),
    .dma_bubble_req   (dma_bubble_req),
    .dma_beat_valid   (beat_valid),
    .dma_beat_write   (beat_write),
    .dma_beat_address (beat_address),
    .dma_beat_wdata   (beat_wdata),
    .dma_beat_strobe  (beat_strobe),
    .dma_pop          (beat_pop),
    .dma_return_lower (return_lower),
    .dma_return_upper (return_upper),
    .dma_return_last  (return_last),
    .dma_return_data  (return_data),
    .dma_busy         (queue_busy),
    .dma_buffer_busy  (queue_buffer_busy)
  );

  vdp_dma_port u_dma_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_write (dma_req_write),
    .dma_req_addr  (dma_req_addr),
    .dma_req_wdata (dma_req_wdata),
    .dma_req_wstrb (dma_req_wstrb),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_rdata (dma_rsp_rdata),
    .beat_valid    (beat_valid),
    .beat_write    (beat_write),
    .beat_address  (beat_address),
    .beat_wdata    (beat_wdata),
    .beat_strobe   (beat_strobe),
    .beat_pop      (beat_pop),
    .return_lower  (return_lower),
    .return_upper  (return_upper),
    .return_last   (return_last),
    .return_data   (return_data),
    .busy          (port_busy),
    .buffer_busy   (port_buffer_busy)
  );

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_strobe;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_error;
  logic        rsp_decode;
  logic        core_ready;

  vdp_axi_slave u_axi_slave (
    .clk_ctrl    (clk_ctrl),
    .clear_n     (ctrl_clear_n),
    .core_ready  (core_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .req_strobe  (req_strobe),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error),
    .rsp_decode  (rsp_decode)
  );

  vdp_ctrl_regs u_ctrl_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .req_strobe      (req_strobe),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .rsp_decode      (rsp_decode),
    .core_ready      (core_ready),
    .halt_req        (halt_req),
    .dbg_valid       (dbg_valid),
    .dbg_write       (dbg_write),
    .dbg_index       (dbg_index),
    .dbg_wdata       (dbg_wdata),
    .core_idle       (core_idle),
    .dbg_rdata       (dbg_rdata),
    .stall_event     (stall_event),
    .bank_map        (bank_map),
    .dma_busy        (queue_busy | port_busy),
    .dma_buffer_busy (queue_buffer_busy | port_buffer_busy)
  );

endmodule
