// =============================================================================
// vdp_xcheck_tb.sv : Four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1ps

module vdp_xcheck_tb #(
  // Set from rtl/vdp_pkg.sv by run_xcheck.py, and 0 fails the ID check
  parameter int NUM_REGS = 0
);

  // ---------------------------------------------------------------------------
  // Timing of the run, in core cycles
  // ---------------------------------------------------------------------------

  localparam real PERIOD_NS     = 7.14;
  localparam int  RESET_ACTED   = 10;
  localparam int  RESET_RELEASE = 20;
  localparam int  WATCHDOG      = 3000;
  localparam int  WAIT_LIMIT    = 200;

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
  // Clocks and resets
  // ---------------------------------------------------------------------------

  int cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The control clock runs on every other core edge
  always @(negedge clk) clk_ctrl_en <= ~clk_ctrl_en;

  initial begin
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
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  localparam int CONTROL_COUNT = 10;
  localparam int DATA_COUNT    = 5;

  string control_name [CONTROL_COUNT] = '{"bundle_ready", "flags_valid", "dma_req_ready",
                                          "dma_rsp_valid", "axi_awready", "axi_wready",
                                          "axi_bvalid", "axi_arready", "axi_rvalid",
                                          "scan_out"};
  string data_name [DATA_COUNT] = '{"flags_value", "dma_rsp_rdata", "axi_rdata", "axi_rresp",
                                    "axi_bresp"};

  int control_unknown [CONTROL_COUNT];
  int data_unknown    [DATA_COUNT];
  int data_not_zero   [DATA_COUNT];

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  // Sampled at the negative edge, away from every output change
  always @(negedge clk) begin
    logic [CONTROL_COUNT-1:0] control_bad;
    logic [63:0]              data_value [DATA_COUNT];
    if (cycle >= RESET_ACTED) begin
      control_bad[0] = unknown(64'(bundle_ready));
      control_bad[1] = unknown(64'(flags_valid));
      control_bad[2] = unknown(64'(dma_req_ready));
      control_bad[3] = unknown(64'(dma_rsp_valid));
      control_bad[4] = unknown(64'(axi_awready));
      control_bad[5] = unknown(64'(axi_wready));
      control_bad[6] = unknown(64'(axi_bvalid));
      control_bad[7] = unknown(64'(axi_arready));
      control_bad[8] = unknown(64'(axi_rvalid));
      control_bad[9] = unknown(64'(scan_out));
      for (int i = 0; i < CONTROL_COUNT; i++)
        if (control_bad[i] && control_unknown[i] == 0) control_unknown[i] = cycle;

      data_value[0] = 64'(flags_value);
      data_value[1] = dma_rsp_rdata;
      data_value[2] = 64'(axi_rdata);
      data_value[3] = 64'(axi_rresp);
      data_value[4] = 64'(axi_bresp);
      for (int i = 0; i < DATA_COUNT; i++) begin
        if (unknown(data_value[i]) && data_unknown[i] == 0) data_unknown[i] = cycle;
        if (cycle < RESET_RELEASE && data_value[i] !== '0 && data_not_zero[i] == 0)
          data_not_zero[i] = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  int stimulus_errors;
  int flags_pulses;
  int dma_responses;

  logic [63:0] dma_expected [2] = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};

  always @(posedge clk) begin
    if (flags_valid === 1'b1) begin
      if (flags_value !== 16'h000F) begin
        $display("xcheck: flags_value %h, expected 000f", flags_value);
        stimulus_errors++;
      end
      flags_pulses <= flags_pulses + 1;
    end
    if (dma_rsp_valid === 1'b1 && dma_rsp_ready) begin
      if (dma_responses < 2 && dma_rsp_rdata !== dma_expected[dma_responses]) begin
        $display("xcheck: DMA response %h, expected %h", dma_rsp_rdata,
                 dma_expected[dma_responses]);
        stimulus_errors++;
      end
      dma_responses <= dma_responses + 1;
    end
  end

  task automatic expect_value(input string name, input logic [31:0] seen,
                              input logic [31:0] expected);
    if (seen !== expected) begin
      $display("xcheck: %s reads %h, expected %h", name, seen, expected);
      stimulus_errors++;
    end
  endtask

  task automatic ctrl_edge();
    do @(posedge clk); while (clk_ctrl_en !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int steps;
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
    ctrl_edge();
    if (steps >= WAIT_LIMIT) begin
      $display("xcheck: AXI write to %h never completed", address);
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
    data = axi_rdata;
    ctrl_edge();
    if (steps >= WAIT_LIMIT) begin
      $display("xcheck: AXI read of %h never completed", address);
      stimulus_errors++;
    end
  endtask

  task automatic dma_beat(input bit write, input logic [9:0] address, input logic [63:0] data);
    int steps;
    @(negedge clk);
    dma_req_write = write;
    dma_req_addr  = address;
    dma_req_wdata = data;
    dma_req_wstrb = 8'hFF;
    dma_req_valid = 1'b1;
    steps = 0;
    do begin
      @(posedge clk);
      steps++;
    end while (dma_req_ready !== 1'b1 && steps < WAIT_LIMIT);
    @(negedge clk);
    dma_req_valid = 1'b0;
    if (steps >= WAIT_LIMIT) begin
      $display("xcheck: DMA beat to %h never accepted", address);
      stimulus_errors++;
    end
  endtask

  // One slot: valid, opcode, dst, src_a, src_b, imm
  task automatic bundle(input logic [44:0] slot0, input logic [44:0] slot1,
                        input logic [44:0] slot2, input logic [44:0] slot3);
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
      steps++;
    end while (bundle_ready !== 1'b1 && steps < WAIT_LIMIT);
    @(negedge clk);
    bundle_valid = 1'b0;
    if (steps >= WAIT_LIMIT) begin
      $display("xcheck: bundle never accepted");
      stimulus_errors++;
    end
  endtask

  function automatic logic [44:0] slot(input logic [7:0] opcode, input logic [4:0] dst,
                                       input logic [4:0] a, input logic [4:0] b,
                                       input logic [15:0] imm);
    return {1'b1, opcode, dst, a, b, 5'd0, imm};
  endfunction

  localparam logic [44:0] NONE = '0;

  // W32 opcodes, immsel in bit 5
  localparam logic [7:0] MOV_IMM = 8'hB4;
  localparam logic [7:0] ADD     = 8'h80;
  localparam logic [7:0] CMPEQ   = 8'h8D;
  localparam logic [7:0] LD      = 8'h9E;
  localparam logic [7:0] ST      = 8'h9F;

  // ---------------------------------------------------------------------------
  // Traffic after the release
  // ---------------------------------------------------------------------------

  bit finished;

  initial begin : traffic
    logic [31:0] data;
    int          tries;
    wait (cycle == RESET_RELEASE);
    @(negedge clk);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (12) @(negedge clk);

    // Window beat 0 and buffer beat 0, read back
    dma_beat(1'b1, 10'h000, 64'h0123_4567_89AB_CDEF);
    dma_beat(1'b1, 10'h200, 64'hFEDC_BA98_7654_3210);
    dma_beat(1'b0, 10'h000, '0);
    dma_beat(1'b0, 10'h200, '0);
    repeat (20) @(negedge clk);

    // Registers start at 0, and only written words are loaded
    bundle(slot(MOV_IMM, 5'd1, 5'd0, 5'd0, 16'h1234), NONE, NONE, NONE);
    bundle(NONE, NONE, slot(LD, 5'd2, 5'd0, 5'd0, 16'h0000), NONE);
    bundle(NONE, NONE, NONE, NONE);
    bundle(slot(CMPEQ, 5'd3, 5'd1, 5'd1, 16'h0000), NONE, NONE, NONE);
    bundle(NONE, NONE, NONE, slot(ST, 5'd0, 5'd0, 5'd2, 16'h0010));

    // Slots 2 and 3 both load bank 0, so the bundle freezes once
    bundle(NONE, slot(ADD, 5'd6, 5'd1, 5'd3, 16'h0000), slot(LD, 5'd4, 5'd0, 5'd0, 16'h0010),
           slot(LD, 5'd5, 5'd0, 5'd0, 16'h0000));
    repeat (10) @(negedge clk);

    // Control registers, a halt and a debug access
    axi_read(12'h000, data);
    expect_value("ID", data, {16'h5644, 8'h01, 2'b00, 6'(NUM_REGS)});
    axi_write(12'h008, 32'h1);
    tries = 0;
    do begin
      axi_read(12'h004, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 20);
    expect_value("STATUS", data, 32'h1);
    axi_read(12'h104, data);
    expect_value("R[1]", data, 32'h0000_1234);
    axi_read(12'h110, data);
    expect_value("R[4]", data, 32'h89AB_CDEF);
    axi_read(12'h118, data);
    expect_value("R[6]", data, 32'h0000_1233);
    axi_write(12'h114, 32'h0000_5A5A);
    axi_read(12'h114, data);
    expect_value("R[5]", data, 32'h0000_5A5A);
    axi_write(12'h008, 32'h0);
    axi_read(12'h010, data);
    expect_value("STALL_COUNT", data, 32'h1);
    repeat (20) @(negedge clk);

    if (flags_pulses != 1) begin
      $display("xcheck: %0d flags pulses, expected 1", flags_pulses);
      stimulus_errors++;
    end
    if (dma_responses != 2) begin
      $display("xcheck: %0d DMA responses, expected 2", dma_responses);
      stimulus_errors++;
    end
    finished = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  task automatic result(input string name, input int first_cycle, input string what);
    if (first_cycle == 0) $display("XCHECK PASS %s", name);
    else $display("XCHECK FAIL %s: %s in cycle %0d", name, what, first_cycle);
  endtask

  initial begin : report
    wait (finished || cycle == WATCHDOG);
    if (!finished) begin
      $display("xcheck: watchdog at cycle %0d", cycle);
      stimulus_errors++;
    end
    for (int i = 0; i < CONTROL_COUNT; i++)
      result(control_name[i], control_unknown[i], "unknown");
    for (int i = 0; i < DATA_COUNT; i++)
      result({data_name[i], " reset value"}, data_not_zero[i], "not 0 during reset");
    for (int i = 0; i < DATA_COUNT; i++)
      result({data_name[i], " known"}, data_unknown[i], "unknown");
    if (stimulus_errors == 0) $display("XCHECK PASS stimulus");
    else $display("XCHECK FAIL stimulus: %0d errors", stimulus_errors);
    $display("XCHECK END");
    $finish;
  end

endmodule
