// =============================================================================
// vdp_reset_race_tb.sv : Core reset against the SRAM clock edge, gate level
// =============================================================================

`timescale 1ns/1ps

// Netlist names found by run_reset_race.py
`include "race_netlist.svh"

module vdp_reset_race_probe (
  input wire        clk,
  input wire        men,
  input wire        wen,
  input wire        ren,
  input wire [7:0]  address,
  input wire [31:0] data,
  input wire [31:0] mask
);

  localparam int EDGES = 24;
  localparam int TURNS = 16;

  bit          armed;
  int          edges;
  realtime     edge_time      [EDGES];
  logic        edge_men       [EDGES];
  logic        edge_wen       [EDGES];
  logic [7:0]  edge_address   [EDGES];
  realtime     edge_control   [EDGES];
  realtime     edge_location  [EDGES];
  realtime     edge_write     [EDGES];
  int          turns;
  realtime     turn_time      [TURNS];

  realtime control_change;
  realtime address_change;
  realtime data_change;

  initial begin
    control_change = 0.0;
    address_change = 0.0;
    data_change    = 0.0;
  end

  // Last change of each pin group
  always @(wen or ren) control_change = $realtime;
  always @(address) address_change = $realtime;
  always @(data or mask) data_change = $realtime;

  always @(men) begin
    if (armed && turns < TURNS) begin
      turn_time[turns] = $realtime;
      turns++;
    end
  end

  always @(posedge clk) begin
    if (armed && edges < EDGES) begin
      edge_time[edges]     = $realtime;
      edge_men[edges]      = men;
      edge_wen[edges]      = wen;
      edge_address[edges]  = address;
      edge_control[edges]  = control_change;
      edge_location[edges] = address_change;
      edge_write[edges]    = data_change;
      edges++;
    end
  end

  task automatic arm();
    edges = 0;
    turns = 0;
    armed = 1'b1;
  endtask

  task automatic disarm();
    armed = 1'b0;
  endtask

endmodule


module vdp_reset_race_tb;

  // ---------------------------------------------------------------------------
  // Timing and stimulus values
  // ---------------------------------------------------------------------------

  localparam real PERIOD_NS  = 7.14;
  localparam int  SRAMS      = 6;
  localparam int  ROWS       = 256;
  localparam int  WAIT_LIMIT = 200;
  localparam int  POINTS     = 512;

  // DMA case: buffer beat m, lower word in row 2m and upper word in 2m+1
  localparam logic [6:0]  BEAT      = 7'h5B;
  localparam logic [63:0] BEAT_DATA = 64'h3C96_E1A5_0F78_D24B;

  // Store cases: window bank = bits 3:2, row = bits 11:4, data sign-extended
  localparam logic [15:0] SLOT2_ADDRESS = 16'h0DB4;
  localparam logic [15:0] SLOT2_DATA    = 16'hA5C3;
  localparam logic [15:0] SLOT3_ADDRESS = 16'h0B68;
  localparam logic [15:0] SLOT3_DATA    = 16'h9A3C;

  // AXI4-Lite registers
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] CONTROL  = 12'h008;
  localparam logic [11:0] BANK_MAP = 12'h00C;

  // W32 opcodes, immsel in bit 5
  localparam logic [7:0] MOV_IMM = 8'hB4;
  localparam logic [7:0] ST      = 8'h9F;

  int stimulus_errors;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         clk_ctrl_en;
  logic         rst_core_n;
  logic         rst_ctrl_n;
  logic         bundle_valid;
  logic [3:0]   bundle_slot_valid;
  logic [31:0]  bundle_opcode;
  logic [19:0]  bundle_dst;
  logic [19:0]  bundle_src_a;
  logic [19:0]  bundle_src_b;
  logic [63:0]  bundle_imm;
  wire          bundle_ready;
  wire          flags_valid;
  wire  [15:0]  flags_value;
  logic         dma_req_valid;
  wire          dma_req_ready;
  logic         dma_req_write;
  logic [9:0]   dma_req_addr;
  logic [63:0]  dma_req_wdata;
  logic [7:0]   dma_req_wstrb;
  wire          dma_rsp_valid;
  logic         dma_rsp_ready;
  wire  [63:0]  dma_rsp_rdata;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  vdp dut (
    .clk               (clk),
    .clk_ctrl_en       (clk_ctrl_en),
    .rst_core_n        (rst_core_n),
    .rst_ctrl_n        (rst_ctrl_n),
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
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_write     (dma_req_write),
    .dma_req_addr      (dma_req_addr),
    .dma_req_wdata     (dma_req_wdata),
    .dma_req_wstrb     (dma_req_wstrb),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_ready     (dma_rsp_ready),
    .dma_rsp_rdata     (dma_rsp_rdata),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  vdp_reset_race_probe probe0 (
    .clk     (`RACE_SRAM0.A_CLK),
    .men     (`RACE_SRAM0.A_MEN),
    .wen     (`RACE_SRAM0.A_WEN),
    .ren     (`RACE_SRAM0.A_REN),
    .address (`RACE_SRAM0.A_ADDR),
    .data    (`RACE_SRAM0.A_DIN),
    .mask    (`RACE_SRAM0.A_BM)
  );
  vdp_reset_race_probe probe1 (
    .clk     (`RACE_SRAM1.A_CLK),
    .men     (`RACE_SRAM1.A_MEN),
    .wen     (`RACE_SRAM1.A_WEN),
    .ren     (`RACE_SRAM1.A_REN),
    .address (`RACE_SRAM1.A_ADDR),
    .data    (`RACE_SRAM1.A_DIN),
    .mask    (`RACE_SRAM1.A_BM)
  );
  vdp_reset_race_probe probe2 (
    .clk     (`RACE_SRAM2.A_CLK),
    .men     (`RACE_SRAM2.A_MEN),
    .wen     (`RACE_SRAM2.A_WEN),
    .ren     (`RACE_SRAM2.A_REN),
    .address (`RACE_SRAM2.A_ADDR),
    .data    (`RACE_SRAM2.A_DIN),
    .mask    (`RACE_SRAM2.A_BM)
  );
  vdp_reset_race_probe probe3 (
    .clk     (`RACE_SRAM3.A_CLK),
    .men     (`RACE_SRAM3.A_MEN),
    .wen     (`RACE_SRAM3.A_WEN),
    .ren     (`RACE_SRAM3.A_REN),
    .address (`RACE_SRAM3.A_ADDR),
    .data    (`RACE_SRAM3.A_DIN),
    .mask    (`RACE_SRAM3.A_BM)
  );
  vdp_reset_race_probe probe4 (
    .clk     (`RACE_SRAM4.A_CLK),
    .men     (`RACE_SRAM4.A_MEN),
    .wen     (`RACE_SRAM4.A_WEN),
    .ren     (`RACE_SRAM4.A_REN),
    .address (`RACE_SRAM4.A_ADDR),
    .data    (`RACE_SRAM4.A_DIN),
    .mask    (`RACE_SRAM4.A_BM)
  );
  vdp_reset_race_probe probe5 (
    .clk     (`RACE_SRAM5.A_CLK),
    .men     (`RACE_SRAM5.A_MEN),
    .wen     (`RACE_SRAM5.A_WEN),
    .ren     (`RACE_SRAM5.A_REN),
    .address (`RACE_SRAM5.A_ADDR),
    .data    (`RACE_SRAM5.A_DIN),
    .mask    (`RACE_SRAM5.A_BM)
  );

  task automatic arm_probes();
    probe0.arm();
    probe1.arm();
    probe2.arm();
    probe3.arm();
    probe4.arm();
    probe5.arm();
  endtask

  task automatic disarm_probes();
    probe0.disarm();
    probe1.disarm();
    probe2.disarm();
    probe3.disarm();
    probe4.disarm();
    probe5.disarm();
  endtask

  // Copies of the probe logs, indexed by SRAM
  localparam int EDGES = 24;
  localparam int TURNS = 16;

  int          log_edges    [SRAMS];
  realtime     log_time     [SRAMS][EDGES];
  logic        log_men      [SRAMS][EDGES];
  logic        log_wen      [SRAMS][EDGES];
  logic [7:0]  log_address  [SRAMS][EDGES];
  realtime     log_control  [SRAMS][EDGES];
  realtime     log_location [SRAMS][EDGES];
  realtime     log_write    [SRAMS][EDGES];
  int          log_turns    [SRAMS];
  realtime     log_turn     [SRAMS][TURNS];

  `define RACE_COPY(index, probe) \
    log_edges[index] = probe.edges; \
    log_turns[index] = probe.turns; \
    for (int e = 0; e < EDGES; e++) begin \
      log_time[index][e]     = probe.edge_time[e]; \
      log_men[index][e]      = probe.edge_men[e]; \
      log_wen[index][e]      = probe.edge_wen[e]; \
      log_address[index][e]  = probe.edge_address[e]; \
      log_control[index][e]  = probe.edge_control[e]; \
      log_location[index][e] = probe.edge_location[e]; \
      log_write[index][e]    = probe.edge_write[e]; \
    end \
    for (int n = 0; n < TURNS; n++) log_turn[index][n] = probe.turn_time[n];

  task automatic copy_probes();
    `RACE_COPY(0, probe0)
    `RACE_COPY(1, probe1)
    `RACE_COPY(2, probe2)
    `RACE_COPY(3, probe3)
    `RACE_COPY(4, probe4)
    `RACE_COPY(5, probe5)
  endtask

  // Clock latency from the clk port to each macro's A_CLK pin, below half
  // a period. Offsets count to the edge at the pin. The wait starts at the
  // falling edge, because with an ideal clock the pin rises in the same
  // time step as the port.
  realtime latency [SRAMS];

  task automatic measure_latency();
    realtime port_edge;
    @(negedge clk);
    port_edge = $realtime + PERIOD_NS / 2.0;
    fork
      begin
        @(posedge `RACE_SRAM0.A_CLK);
        latency[0] = $realtime - port_edge;
      end
      begin
        @(posedge `RACE_SRAM1.A_CLK);
        latency[1] = $realtime - port_edge;
      end
      begin
        @(posedge `RACE_SRAM2.A_CLK);
        latency[2] = $realtime - port_edge;
      end
      begin
        @(posedge `RACE_SRAM3.A_CLK);
        latency[3] = $realtime - port_edge;
      end
      begin
        @(posedge `RACE_SRAM4.A_CLK);
        latency[4] = $realtime - port_edge;
      end
      begin
        @(posedge `RACE_SRAM5.A_CLK);
        latency[5] = $realtime - port_edge;
      end
    join
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (latency[sram] < 0.0) begin
        $display("RACE ERROR clock latency to SRAM %0d is over half a period", sram);
        stimulus_errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // SRAM contents
  // ---------------------------------------------------------------------------

  logic [31:0] loaded [SRAMS][ROWS];
  logic [31:0] found  [SRAMS][ROWS];

  function automatic logic [31:0] pattern(input int sram, input int row);
    logic [7:0] tag;
    logic [7:0] index;
    tag   = 8'h5A + 8'(sram) * 8'h25;
    index = 8'(row);
    return {tag, index, ~index, index ^ 8'hC3};
  endfunction

  task automatic preload();
    for (int row = 0; row < ROWS; row++) begin
      for (int sram = 0; sram < SRAMS; sram++) loaded[sram][row] = pattern(sram, row);
      `RACE_SRAM0.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[0][row];
      `RACE_SRAM1.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[1][row];
      `RACE_SRAM2.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[2][row];
      `RACE_SRAM3.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[3][row];
      `RACE_SRAM4.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[4][row];
      `RACE_SRAM5.i_SRAM_1P_behavioral_bm_bist.memory[row] = loaded[5][row];
    end
  endtask

  task automatic read_back();
    for (int row = 0; row < ROWS; row++) begin
      found[0][row] = `RACE_SRAM0.i_SRAM_1P_behavioral_bm_bist.memory[row];
      found[1][row] = `RACE_SRAM1.i_SRAM_1P_behavioral_bm_bist.memory[row];
      found[2][row] = `RACE_SRAM2.i_SRAM_1P_behavioral_bm_bist.memory[row];
      found[3][row] = `RACE_SRAM3.i_SRAM_1P_behavioral_bm_bist.memory[row];
      found[4][row] = `RACE_SRAM4.i_SRAM_1P_behavioral_bm_bist.memory[row];
      found[5][row] = `RACE_SRAM5.i_SRAM_1P_behavioral_bm_bist.memory[row];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  int cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The control clock runs on every other core edge
  always @(negedge clk) clk_ctrl_en <= ~clk_ctrl_en;

  // ---------------------------------------------------------------------------
  // Arcs checked against the SDF
  // ---------------------------------------------------------------------------

  // The first synchronizer flop clears from its RESET_B pin and sets from
  // its clock at the release. Both delays are printed for the driver.
  realtime sync_reset_fall;
  realtime sync_clock_rise;

  initial begin
    sync_reset_fall = -1.0;
    sync_clock_rise = -1.0;
  end

  always @(negedge `RACE_SYNC_RESET) sync_reset_fall = $realtime;
  always @(posedge `RACE_SYNC_CLOCK) sync_clock_rise = $realtime;

  always @(`RACE_SYNC_Q) begin
    if (`RACE_SYNC_Q === 1'b0 && sync_reset_fall >= 0.0 && $realtime > 1.0)
      $display("RACE ARC clear %0.3f", $realtime - sync_reset_fall);
    if (`RACE_SYNC_Q === 1'b1 && sync_clock_rise >= 0.0)
      $display("RACE ARC clock %0.3f", $realtime - sync_clock_rise);
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic ctrl_edge();
    do @(posedge clk); while (clk_ctrl_en !== 1'b1);
  endtask

  // A write that meets the core reset in the slave returns SLVERR, and is
  // tried again.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int          steps;
    int          tries;
    logic [1:0]  response;
    tries = 0;
    do begin
      @(negedge clk);
      axi_awaddr  = address;
      axi_wdata   = data;
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      steps = 0;
      do begin
        ctrl_edge();
        steps++;
      end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && steps < WAIT_LIMIT);
      @(negedge clk);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      while (axi_bvalid !== 1'b1 && steps < WAIT_LIMIT) begin
        ctrl_edge();
        steps++;
      end
      response = axi_bresp;
      ctrl_edge();
      tries++;
    end while (response !== 2'b00 && steps < WAIT_LIMIT && tries < 8);
    if (response !== 2'b00 || steps >= WAIT_LIMIT) begin
      $display("RACE ERROR AXI write of %h to %h: response %b after %0d tries", data, address,
               response, tries);
      stimulus_errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int steps;
    @(negedge clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    steps = 0;
    do begin
      ctrl_edge();
      steps++;
    end while (axi_arready !== 1'b1 && steps < WAIT_LIMIT);
    @(negedge clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && steps < WAIT_LIMIT) begin
      ctrl_edge();
      steps++;
    end
    data = (axi_rresp === 2'b00) ? axi_rdata : 32'hFFFF_FFFF;
    ctrl_edge();
    if (steps >= WAIT_LIMIT) begin
      $display("RACE ERROR AXI read of %h never completed", address);
      stimulus_errors++;
    end
  endtask

  // Returns the time of the clock edge that accepts the beat
  task automatic dma_write(input logic [9:0] address, input logic [63:0] data,
                           output realtime accepted);
    int steps;
    @(negedge clk);
    dma_req_write = 1'b1;
    dma_req_addr  = address;
    dma_req_wdata = data;
    dma_req_wstrb = 8'hFF;
    dma_req_valid = 1'b1;
    steps = 0;
    do begin
      @(posedge clk);
      accepted = $realtime;
      steps++;
    end while (dma_req_ready !== 1'b1 && steps < WAIT_LIMIT);
    @(negedge clk);
    dma_req_valid = 1'b0;
    if (steps >= WAIT_LIMIT) begin
      $display("RACE ERROR DMA beat to %h never accepted", address);
      stimulus_errors++;
    end
  endtask

  // One slot: valid, opcode, dst, src_a, src_b, imm. Returns the time of the
  // clock edge that accepts the bundle.
  task automatic bundle(input logic [44:0] slot0, input logic [44:0] slot1,
                        input logic [44:0] slot2, input logic [44:0] slot3,
                        output realtime accepted);
    logic [179:0] slots;
    int           steps;
    slots = {slot3, slot2, slot1, slot0};
    @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      bundle_slot_valid[s]    = slots[45*s + 44];
      bundle_opcode[8*s +: 8] = slots[45*s + 36 +: 8];
      bundle_dst[5*s +: 5]    = slots[45*s + 31 +: 5];
      bundle_src_a[5*s +: 5]  = slots[45*s + 26 +: 5];
      bundle_src_b[5*s +: 5]  = slots[45*s + 21 +: 5];
      bundle_imm[16*s +: 16]  = slots[45*s +: 16];
    end
    bundle_valid = 1'b1;
    steps = 0;
    do begin
      @(posedge clk);
      accepted = $realtime;
      steps++;
    end while (bundle_ready !== 1'b1 && steps < WAIT_LIMIT);
    @(negedge clk);
    bundle_valid      = 1'b0;
    bundle_slot_valid = '0;
    if (steps >= WAIT_LIMIT) begin
      $display("RACE ERROR bundle never accepted");
      stimulus_errors++;
    end
  endtask

  function automatic logic [44:0] slot(input logic [7:0] opcode, input logic [4:0] dst,
                                       input logic [4:0] a, input logic [4:0] b,
                                       input logic [15:0] imm);
    return {1'b1, opcode, dst, a, b, 5'd0, imm};
  endfunction

  localparam logic [44:0] NONE = '0;

  // ---------------------------------------------------------------------------
  // Case set-up
  // ---------------------------------------------------------------------------

  string case_name;

  // Words that the access in flight writes
  int          target_count;
  int          target_sram [2];
  int          target_row  [2];
  logic [31:0] target_data [2];

  task automatic define_case();
    logic [15:0] address;
    logic [15:0] data;
    if (case_name == "dma") begin
      target_count   = 2;
      target_sram[0] = 4;
      target_sram[1] = 4;
      target_row[0]  = 2 * int'(BEAT);
      target_row[1]  = 2 * int'(BEAT) + 1;
      target_data[0] = BEAT_DATA[31:0];
      target_data[1] = BEAT_DATA[63:32];
    end else begin
      address        = (case_name == "slot2") ? SLOT2_ADDRESS : SLOT3_ADDRESS;
      data           = (case_name == "slot2") ? SLOT2_DATA : SLOT3_DATA;
      target_count   = 1;
      target_sram[0] = int'(address[3:2]);
      target_row[0]  = int'(address[11:4]);
      target_data[0] = {{16{data[15]}}, data};
    end
  endtask

  // Runs the case up to its reference edge: the acceptance of the DMA beat,
  // or of the bundle with the store.
  task automatic start_case(output realtime reference);
    logic [31:0] status;
    int          tries;
    realtime     ignored;
    if (case_name == "dma") begin
      axi_write(CONTROL, 32'h1);
      tries = 0;
      do begin
        axi_read(STATUS, status);
        tries++;
      end while (status[0] !== 1'b1 && tries < 20);
      if (status[0] !== 1'b1) begin
        $display("RACE ERROR core never halted");
        stimulus_errors++;
      end
      axi_write(BANK_MAP, 32'h1);
      axi_read(BANK_MAP, status);
      if (status !== 32'h1) begin
        $display("RACE ERROR BANK_MAP reads %h", status);
        stimulus_errors++;
      end
      dma_write({3'b100, BEAT}, BEAT_DATA, reference);
    end else if (case_name == "slot2") begin
      bundle(slot(MOV_IMM, 5'd1, 5'd0, 5'd0, SLOT2_ADDRESS),
             slot(MOV_IMM, 5'd2, 5'd0, 5'd0, SLOT2_DATA), NONE, NONE, ignored);
      bundle(NONE, NONE, slot(ST, 5'd0, 5'd1, 5'd2, 16'h0000), NONE, reference);
    end else begin
      bundle(slot(MOV_IMM, 5'd3, 5'd0, 5'd0, SLOT3_ADDRESS),
             slot(MOV_IMM, 5'd4, 5'd0, 5'd0, SLOT3_DATA), NONE, NONE, ignored);
      bundle(NONE, NONE, NONE, slot(ST, 5'd0, 5'd3, 5'd4, 16'h0000), reference);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Macro setup and hold windows from the SDF, passed in ps
  // ---------------------------------------------------------------------------

  real men_setup;
  real men_hold;
  real control_setup;
  real address_setup;
  real data_setup;

  task automatic read_windows();
    int setup;
    int hold;
    int control;
    int address;
    int data;
    if (!$value$plusargs("men_setup=%d", setup) || !$value$plusargs("men_hold=%d", hold) ||
        !$value$plusargs("control_setup=%d", control) ||
        !$value$plusargs("address_setup=%d", address) ||
        !$value$plusargs("data_setup=%d", data)) begin
      $display("RACE ERROR macro windows missing");
      stimulus_errors++;
    end
    men_setup     = setup / 1000.0;
    men_hold      = hold / 1000.0;
    control_setup = control / 1000.0;
    address_setup = address / 1000.0;
    data_setup    = data / 1000.0;
  endtask

  // ---------------------------------------------------------------------------
  // One reset point
  // ---------------------------------------------------------------------------

  int edge_count = -1;

  function automatic string word_state(input int sram, input int row, input logic [31:0] data);
    if (found[sram][row] === loaded[sram][row]) return "old";
    if (found[sram][row] === data) return "new";
    return $sformatf("neither:%h", found[sram][row]);
  endfunction

  function automatic bit is_target(input int sram, input int row);
    for (int w = 0; w < target_count; w++)
      if (target_sram[w] == sram && target_row[w] == row) return 1'b1;
    return 1'b0;
  endfunction

  // Runs the case with the reset falling offset ns before the edge that
  // ends the access cycle, or with no reset in flight when calibrating.
  task automatic run_point(input real offset, input bit calibrate);
    realtime reference;
    realtime fall;
    realtime target_edge;
    string   line;
    string   stray_list;
    string   late_list;
    string   race_list;
    string   window_list;
    string   enable_list;
    int      stray;
    int      late;
    int      race;
    int      window;

    preload();
    @(negedge clk);
    rst_core_n = 1'b1;
    repeat (12) @(negedge clk);

    start_case(reference);
    arm_probes();
    if (!calibrate) begin
      target_edge = reference + edge_count * PERIOD_NS + latency[target_sram[0]];
      fall        = target_edge - offset;
      if (fall <= $realtime) begin
        $display("RACE ERROR offset %0.3f ns falls before the case has started", offset);
        stimulus_errors++;
      end
      fork
        begin
          #(fall - $realtime);
          rst_core_n = 1'b0;
        end
      join_none
      wait (rst_core_n === 1'b0);
      repeat (4) @(negedge clk);
    end else begin
      repeat (12) @(negedge clk);
      fall        = $realtime;
      target_edge = 0.0;
      rst_core_n  = 1'b0;
      repeat (2) @(negedge clk);
    end
    disarm_probes();
    copy_probes();
    read_back();

    // Calibration finds the edge that writes the first target word, and
    // reports the pins at that edge without a reset as a baseline.
    if (calibrate) begin
      for (int e = 0; e < log_edges[target_sram[0]] && edge_count < 0; e++) begin
        if (log_men[target_sram[0]][e] === 1'b1 && log_wen[target_sram[0]][e] === 1'b1 &&
            log_address[target_sram[0]][e] === 8'(target_row[0]))
          edge_count = int'((log_time[target_sram[0]][e] - latency[target_sram[0]] - reference) /
                            PERIOD_NS);
      end
      if (edge_count < 0) begin
        $display("RACE ERROR no write of SRAM %0d row %h after the reference edge",
                 target_sram[0], target_row[0]);
        stimulus_errors++;
      end
      target_edge = reference + edge_count * PERIOD_NS + latency[target_sram[0]];
      fall        = target_edge - PERIOD_NS / 2.0;
    end

    // The edge that ends the access cycle may take the access, later ones
    // none. With a propagated clock it reaches some macros before the fall.
    stray       = 0;
    late        = 0;
    race        = 0;
    window      = 0;
    stray_list  = "";
    late_list   = "";
    race_list   = "";
    window_list = "";
    enable_list = "";
    for (int sram = 0; sram < SRAMS; sram++) begin
      int first;
      first = -1;
      for (int e = 0; e < log_edges[sram]; e++)
        if (first < 0 && log_time[sram][e] > target_edge - latency[target_sram[0]] + latency[sram] -
                                             PERIOD_NS / 2.0)
          first = e;
      if (first < 0) begin
        $display("RACE ERROR SRAM %0d logged no edge at the reset", sram);
        stimulus_errors++;
        continue;
      end
      enable_list = {enable_list, $sformatf("%b", log_men[sram][first])};
      for (int n = 0; n < log_turns[sram]; n++) begin
        if (log_turn[sram][n] > fall &&
            log_turn[sram][n] >= log_time[sram][first] - men_setup &&
            log_turn[sram][n] <= log_time[sram][first] + men_hold) begin
          window_list = {window_list, $sformatf(" %0d", sram)};
          window++;
          break;
        end
      end
      if (log_men[sram][first] !== 1'b0) begin
        if (log_control[sram][first] > fall &&
            log_control[sram][first] > log_time[sram][first] - control_setup) begin
          race_list = {race_list, $sformatf(" %0d:control", sram)};
          race++;
        end
        if (log_location[sram][first] > fall &&
            log_location[sram][first] > log_time[sram][first] - address_setup) begin
          race_list = {race_list, $sformatf(" %0d:address", sram)};
          race++;
        end
        if (log_wen[sram][first] === 1'b1 && log_write[sram][first] > fall &&
            log_write[sram][first] > log_time[sram][first] - data_setup) begin
          race_list = {race_list, $sformatf(" %0d:data", sram)};
          race++;
        end
      end
      if (calibrate) continue;
      for (int e = first + 1; e < log_edges[sram]; e++) begin
        if (log_men[sram][e] !== 1'b0) begin
          late_list = {late_list, $sformatf(" %0d", sram)};
          late++;
          break;
        end
      end
    end

    // Words
    line = "";
    for (int w = 0; w < target_count; w++) begin
      string state;
      state = word_state(target_sram[w], target_row[w], target_data[w]);
      line = {line, $sformatf(" %0d.%h=%s", target_sram[w], 8'(target_row[w]), state)};
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (found[sram][row] !== loaded[sram][row] && !is_target(sram, row)) begin
          if (stray < 8)
            stray_list = {stray_list, $sformatf(" %0d.%h=%h", sram, 8'(row), found[sram][row])};
          stray++;
        end
      end
    end

    if (calibrate) begin
      $display("RACE CALIBRATE %s edge %0d latency %0.3f words%s stray %0d%s race %0d%s window %0d%s enable %s",
               case_name, edge_count, latency[target_sram[0]], line, stray, stray_list, race,
               race_list, window, window_list, enable_list);
    end else begin
      $display("RACE POINT %s %0d words%s stray %0d%s late %0d%s race %0d%s window %0d%s enable %s",
               case_name, int'(offset * 1000.0), line, stray, stray_list, late, late_list,
               race, race_list, window, window_list, enable_list);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin : stimulus
    string   points_file;
    string   sdf_file;
    int      handle;
    int      value;
    int      count;
    int      offsets [POINTS];

    cycle             = 0;
    clk_ctrl_en       = 1'b0;
    rst_core_n        = 1'b0;
    rst_ctrl_n        = 1'b0;
    bundle_valid      = 1'b0;
    bundle_slot_valid = '0;
    bundle_opcode     = '0;
    bundle_dst        = '0;
    bundle_src_a      = '0;
    bundle_src_b      = '0;
    bundle_imm        = '0;
    dma_req_valid     = 1'b0;
    dma_req_write     = 1'b0;
    dma_req_addr      = '0;
    dma_req_wdata     = '0;
    dma_req_wstrb     = '0;
    dma_rsp_ready     = 1'b1;
    axi_awvalid       = 1'b0;
    axi_awaddr        = '0;
    axi_wvalid        = 1'b0;
    axi_wdata         = '0;
    axi_wstrb         = '0;
    axi_bready        = 1'b1;
    axi_arvalid       = 1'b0;
    axi_araddr        = '0;
    axi_rready        = 1'b1;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;
    stimulus_errors   = 0;

    if (!$value$plusargs("case=%s", case_name) ||
        !(case_name == "dma" || case_name == "slot2" || case_name == "slot3")) begin
      $display("RACE ERROR +case=dma|slot2|slot3 missing");
      $finish;
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("RACE ERROR +sdf missing");
      $finish;
    end
    if (!$value$plusargs("points=%s", points_file)) begin
      $display("RACE ERROR +points missing");
      $finish;
    end
    read_windows();
    define_case();

    $sdf_annotate(sdf_file, dut);

    handle = $fopen(points_file, "r");
    count  = 0;
    if (handle == 0) begin
      $display("RACE ERROR cannot open %s", points_file);
      $finish;
    end
    while (count < POINTS && $fscanf(handle, "%d", value) == 1) begin
      offsets[count] = value;
      count++;
    end
    $fclose(handle);

    // Both resets from the start, then the control domain runs throughout
    repeat (10) @(negedge clk);
    rst_ctrl_n = 1'b1;
    repeat (4) @(negedge clk);

    measure_latency();
    run_point(0.0, 1'b1);
    for (int p = 0; p < count && edge_count > 0 && stimulus_errors == 0; p++)
      run_point(offsets[p] / 1000.0, 1'b0);

    $display("RACE END %s points %0d errors %0d", case_name, count, stimulus_errors);
    $finish;
  end

  // Watchdog, in core cycles
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 100000;
    wait (cycle >= limit);
    $display("RACE ERROR watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
