// =============================================================================
// vdp_ctrl_regs.sv : Core-domain control registers and debug access
// =============================================================================

module vdp_ctrl_regs
  import vdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the AXI4-Lite slave
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_address,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strobe,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        rsp_error,
  output logic        rsp_decode,
  output logic        core_ready,

  // Core
  output logic        halt_req,
  output logic        dbg_valid,
  output logic        dbg_write,
  output logic [4:0]  dbg_index,
  output logic [31:0] dbg_wdata,
  input  logic        core_idle,
  input  logic [31:0] dbg_rdata,
  input  logic        stall_event,

  // Scratchpad
  output logic        bank_map,
  input  logic        dma_busy,
  input  logic        dma_buffer_busy
);

  // ---------------------------------------------------------------------------
  // Reset state seen by the slave
  // ---------------------------------------------------------------------------

  // The ready flag stays low for three cycles after the reset synchronizer
  // releases, so that the slave's two-stage synchronizer on the slower clock
  // sees even the shortest core reset.
  logic [2:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= 3'b000;
    end else begin
      ready_delay <= {ready_delay[1:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[2];

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic        halted;
  logic [31:0] stall_count;
  logic        select_id;
  logic        select_status;
  logic        select_control;
  logic        select_bank_map;
  logic        select_stall;
  logic        select_register;
  logic        register_ok;
  logic        access_error;
  logic        access_decode;
  logic [31:0] read_value;

  assign halted = halt_req & core_idle;

  assign select_id       = req_address[11:2] == ADDR_ID[11:2];
  assign select_status   = req_address[11:2] == ADDR_STATUS[11:2];
  assign select_control  = req_address[11:2] == ADDR_CONTROL[11:2];
  assign select_bank_map = req_address[11:2] == ADDR_BANK_MAP[11:2];
  assign select_stall    = req_address[11:2] == ADDR_STALL_COUNT[11:2];
  assign select_register = req_address[11:7] == ADDR_REG_WINDOW[11:7];

  assign register_ok = halted
                     & (32'(req_address[6:2]) < NUM_REGS)
                     & (~req_write | (req_strobe == 4'hF));

  always_comb begin
    access_error  = 1'b0;
    access_decode = 1'b0;
    read_value    = 32'd0;
    if (select_id) begin
      access_error = req_write;
      read_value   = {ID_PART, ID_VERSION, 2'b00, 6'(NUM_REGS)};
    end else if (select_status) begin
      access_error = req_write;
      read_value   = {29'd0, dma_busy, ~core_idle, halted};
    end else if (select_control) begin
      read_value   = {31'd0, halt_req};
    end else if (select_bank_map) begin
      access_error = req_write & ~halted;
      read_value   = {31'd0, bank_map};
    end else if (select_stall) begin
      access_error = req_write;
      read_value   = stall_count;
    end else if (select_register) begin
      access_error = ~register_ok;
    end else begin
      access_error  = 1'b1;
      access_decode = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request handling
  // ---------------------------------------------------------------------------

  // A request is taken once, on the first edge that sees it with the port
  // armed. Arming needs the request line low once after a core reset, so a
  // request raised before the reset is never taken after it.
  logic armed;
  logic taken;
  logic bank_wait;
  logic start;
  logic debug_read;
  logic debug_return;

  assign bank_wait = req_write & select_bank_map & halted & dma_buffer_busy;
  assign start     = req_valid & armed & ~taken & ~bank_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      taken        <= 1'b0;
      rsp_valid    <= 1'b0;
      rsp_data     <= 32'd0;
      rsp_error    <= 1'b0;
      rsp_decode   <= 1'b0;
      dbg_valid    <= 1'b0;
      dbg_write    <= 1'b0;
      dbg_index    <= 5'd0;
      dbg_wdata    <= 32'd0;
      debug_return <= 1'b0;
      halt_req     <= 1'b0;
    end else begin
      dbg_valid    <= 1'b0;
      debug_return <= debug_read;

      if (!req_valid) begin
        armed        <= 1'b1;
        taken        <= 1'b0;
        rsp_valid    <= 1'b0;
        debug_return <= 1'b0;
      end else if (start) begin
        taken      <= 1'b1;
        rsp_error  <= access_error;
        rsp_decode <= access_decode;
        rsp_data   <= req_write ? 32'd0 : read_value;
        if (select_register && !access_error) begin
          dbg_valid <= 1'b1;
          dbg_write <= req_write;
          dbg_index <= req_address[6:2];
          dbg_wdata <= req_wdata;
          rsp_valid <= req_write;
        end else begin
          rsp_valid <= 1'b1;
        end
        if (req_write && !access_error && req_strobe[0]) begin
          if (select_control) begin
            halt_req <= req_wdata[0];
          end
        end
      end else if (debug_return) begin
        rsp_valid <= 1'b1;
        rsp_data  <= dbg_rdata;
      end
    end
  end

  assign debug_read = dbg_valid & ~dbg_write;

  // BANK_MAP selects the pins of SRAMs 4 and 5, so it clears at the first
  // clock edge of a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_map <= 1'b0;
    end else if (start && req_write && !access_error && req_strobe[0] && select_bank_map) begin
      bank_map <= req_wdata[0];
    end
  end

  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_address = req_address[1:0];

  // ---------------------------------------------------------------------------
  // Stall counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 32'd0;
    end else if (stall_event) begin
      stall_count <= stall_count + 32'd1;
    end
  end

endmodule
