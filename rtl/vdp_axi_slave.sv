// =============================================================================
// vdp_axi_slave.sv : AXI4-Lite slave on the control clock
// =============================================================================

module vdp_axi_slave
  import vdp_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        clear_n,
  input  logic        core_ready,

  // AXI4-Lite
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

  // Requests to the core-domain registers
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strobe,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error,
  input  logic        rsp_decode
);

  // ---------------------------------------------------------------------------
  // Core reset state
  // ---------------------------------------------------------------------------

  logic core_up;

  vdp_sync2 u_core_ready_sync (
    .clk (clk_ctrl),
    .d   (core_ready),
    .q   (core_up)
  );

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // Ready is raised for one cycle only after valid has been seen, and valid
  // cannot be withdrawn, so the transfer completes at the edge that ends the
  // ready pulse. Address and data are taken at that edge.
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_ready;
  logic        read_ready;

  always_ff @(posedge clk_ctrl) begin
    if (!clear_n) begin
      awvalid_q     <= 1'b0;
      wvalid_q      <= 1'b0;
      arvalid_q     <= 1'b0;
      write_address <= 12'd0;
      write_data    <= 32'd0;
      write_strobe  <= 4'd0;
      read_address  <= 12'd0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q  <= axi_wvalid;
      arvalid_q <= axi_arvalid;
      if (write_ready) begin
        write_address <= axi_awaddr;
        write_data    <= axi_wdata;
        write_strobe  <= axi_wstrb;
      end
      if (read_ready) begin
        read_address <= axi_araddr;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  logic write_pending;
  logic read_pending;
  logic response_seen;
  logic complete_read;
  logic complete_write;
  logic local_error;
  logic start_read;
  logic start_write;

  // A request finishes on the registered response, or at once with SLVERR
  // while the core is in reset.
  always_comb begin
    local_error    = ~core_up;
    complete_read  = 1'b0;
    complete_write = 1'b0;
    start_read     = 1'b0;
    start_write    = 1'b0;
    if (req_valid) begin
      complete_read  = ~req_write & (local_error | response_seen);
      complete_write = req_write & (local_error | response_seen);
    end else if (read_pending) begin
      complete_read = local_error;
      start_read    = ~local_error;
    end else if (write_pending) begin
      complete_write = local_error;
      start_write    = ~local_error;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!clear_n) begin
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      req_valid     <= 1'b0;
      req_write     <= 1'b0;
      response_seen <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_bresp     <= 2'b00;
      axi_rvalid    <= 1'b0;
      axi_rresp     <= 2'b00;
      axi_rdata     <= 32'd0;
    end else begin
      write_ready <= ~write_ready & awvalid_q & wvalid_q & ~write_pending & ~axi_bvalid;
      read_ready  <= ~read_ready & arvalid_q & ~read_pending & ~axi_rvalid;

      if (write_ready) begin
        write_pending <= 1'b1;
      end else if (complete_write) begin
        write_pending <= 1'b0;
      end
      if (read_ready) begin
        read_pending <= 1'b1;
      end else if (complete_read) begin
        read_pending <= 1'b0;
      end

      // Reads go first
      if (start_read || start_write) begin
        req_valid <= 1'b1;
        req_write <= start_write;
      end else if (complete_read || complete_write) begin
        req_valid <= 1'b0;
      end

      // The response is sampled once before use, so that a core reset that
      // clears it mid-cycle settles in one flip-flop.
      response_seen <= req_valid & ~(complete_read | complete_write) & rsp_valid;

      // Responses
      if (complete_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= local_error ? RESP_SLVERR : {rsp_error, rsp_error & rsp_decode};
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (complete_read) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= local_error ? RESP_SLVERR : {rsp_error, rsp_error & rsp_decode};
        axi_rdata  <= local_error ? 32'd0 : rsp_data;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign req_address = req_write ? write_address : read_address;
  assign req_wdata   = write_data;
  assign req_strobe  = write_strobe;

endmodule
