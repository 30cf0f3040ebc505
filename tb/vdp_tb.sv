// =============================================================================
// vdp_tb.sv : Self-checking top-level testbench for vdp
// =============================================================================

`timescale 1ns/1ps

module vdp_tb;

  // ---------------------------------------------------------------------------
  // Case file sizes and record codes
  // ---------------------------------------------------------------------------

  localparam int MAX_BUNDLE   = 8192;
  localparam int MAX_DMA      = 8192;
  localparam int MAX_AXI      = 2048;
  localparam int MAX_SYS      = 256;
  localparam int MAX_FLAGS    = 8192;
  localparam int MAX_RSP      = 8192;
  localparam int INF          = 32'h3FFF_FFFF;
  localparam int MAX_ERRORS   = 10;
  localparam int AXI_TIMEOUT  = 4000;

  localparam int B_END = 0, B_BUNDLE = 1, B_BARRIER = 2, B_EPOCH = 3, B_WAIT = 4;
  localparam int D_END = 0, D_REQ = 1, D_BARRIER = 2, D_EPOCH = 3, D_WAIT = 4, D_DRAIN = 5,
                 D_HOLD = 6;
  localparam int A_END = 0, A_WRITE = 1, A_READ = 2, A_POLL = 3, A_BARRIER = 4,
                 A_WAIT = 5, A_PAIR = 6, A_POST = 7, A_WAIT_B = 8, A_LOOP = 9;
  localparam int S_END = 0, S_WAIT = 1, S_CORE_RESET = 2, S_CTRL_RESET = 3, S_BARRIER = 4,
                 S_RESET_AFTER_WRITE = 5, S_SCAN_RESET = 6;

  localparam int AF_CORE_RESET = 1, AF_DATA = 2, AF_ABORT = 4, AF_HALTED = 8,
                 AF_RUN = 16, AF_AT_LEAST = 32, AF_CTRL = 64;

  localparam logic [1:0] OKAY = 2'b00, SLVERR = 2'b10;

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
  logic         bundle_ready;
  logic         flags_valid;
  logic [15:0]  flags_value;
  logic         dma_req_valid;
  logic         dma_req_ready;
  logic         dma_req_write;
  logic [9:0]   dma_req_addr;
  logic [63:0]  dma_req_wdata;
  logic [7:0]   dma_req_wstrb;
  logic         dma_rsp_valid;
  logic         dma_rsp_ready;
  logic [63:0]  dma_rsp_rdata;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0]  header     [16];
  logic [191:0] bundle_mem [MAX_BUNDLE];
  logic [127:0] dma_mem    [MAX_DMA];
  logic [191:0] axi_mem    [MAX_AXI];
  logic [31:0]  sys_mem    [MAX_SYS];
  logic [31:0]  flag_mem   [MAX_FLAGS];
  logic [143:0] rsp_mem    [MAX_RSP];

  string test_name;
  string case_dir;
  int    seed = '0;
  real   period_ns;

  int flag_count = '0;
  int rsp_count = '0;

  initial begin
    test_name = "alu";
    seed      = 0;
    period_ns = 7.14;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_dir = (seed != 0) ? $sformatf("tests/cases/%s_%0d", test_name, seed)
                           : $sformatf("tests/cases/%s", test_name);
    for (int i = 0; i < 16; i++) header[i] = '0;
    $readmemh({case_dir, "/header.hex"}, header);
    $readmemh({case_dir, "/bundle.hex"}, bundle_mem);
    $readmemh({case_dir, "/dma.hex"}, dma_mem);
    $readmemh({case_dir, "/axi.hex"}, axi_mem);
    $readmemh({case_dir, "/sys.hex"}, sys_mem);
    $readmemh({case_dir, "/flags.hex"}, flag_mem);
    $readmemh({case_dir, "/response.hex"}, rsp_mem);
    flag_count = header[3];
    rsp_count  = header[4];
    if (header[1] == 0) begin
      $display("BENCH FAIL: no case files in %s", case_dir);
      $finish;
    end
    $display("vdp_tb: case %s, %0d bundle records, %0d flags, %0d DMA responses",
             case_dir, header[9], flag_count, rsp_count);
  end

  // ---------------------------------------------------------------------------
  // Clock, cycle count and the control clock phase
  // ---------------------------------------------------------------------------

  int unsigned cycle = '0;

  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The control clock edge follows every other core edge
  function automatic bit ctrl_edge_next();
    return cycle[0] == 1'b0;
  endfunction

  always @(negedge clk) clk_ctrl_en <= ctrl_edge_next();

  // ---------------------------------------------------------------------------
  // Error reporting and random numbers
  // ---------------------------------------------------------------------------

  int    errors = '0;
  string first_error;

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s", first_error);
      $finish;
    end
  endtask

  int unsigned lfsr_state = '0;

  function automatic int unsigned random_next();
    lfsr_state ^= lfsr_state << 13;
    lfsr_state ^= lfsr_state >> 17;
    lfsr_state ^= lfsr_state << 5;
    return lfsr_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Shared state of the stream threads
  // ---------------------------------------------------------------------------

  bit  started = '0;
  int  arrived [4] = '{default: 0};
  int  core_epoch = '0;
  bit  core_reset_active = '0;
  bit  ctrl_reset_active = '0;
  int  core_release_cycle = '0;
  int  ctrl_steps = '0;
  int  core_assert_step = '0;
  int  core_release_step = '0;
  int  ctrl_assert_step = '0;
  int  ctrl_resets = '0;
  int  ctrl_release_step = -100;
  bit  scan_release = '0;
  bit  halted_window = '0;
  int  dma_outstanding = '0;
  int  swap_address_cycle = INF;
  int  swap_response_cycle = INF;

  function automatic int min_arrived();
    int low = INF;
    for (int t = 0; t < 4; t++) if (arrived[t] < low) low = arrived[t];
    return low;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset at start
  // ---------------------------------------------------------------------------

  initial begin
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
    dma_rsp_ready     = 1'b0;
    axi_awvalid       = 1'b0;
    axi_awaddr        = '0;
    axi_wvalid        = 1'b0;
    axi_wdata         = '0;
    axi_wstrb         = '0;
    axi_bready        = 1'b0;
    axi_arvalid       = 1'b0;
    axi_araddr        = '0;
    axi_rready        = 1'b0;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;
    clk_ctrl_en       = 1'b0;
    cycle             = 0;
    core_reset_active = 1'b1;
    ctrl_reset_active = 1'b1;
    lfsr_state        = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (lfsr_state == 0) lfsr_state = 1;

    repeat (12) @(negedge clk);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    core_reset_active  = 1'b0;
    ctrl_reset_active  = 1'b0;
    core_release_cycle = cycle;
    core_release_step  = ctrl_steps;
    repeat (8) @(negedge clk);
    started = 1'b1;
  end

  always @(negedge clk) if (ctrl_edge_next()) ctrl_steps <= ctrl_steps + 1;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (header[1] != 0 && cycle > header[1]) begin
      $display("ERROR watchdog at cycle %0d: threads at barriers %0d %0d %0d %0d, flags %0d, responses %0d, outstanding %0d",
               cycle, arrived[0], arrived[1], arrived[2], arrived[3], flag_index, rsp_index,
               dma_outstanding);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Bundle stream
  // ---------------------------------------------------------------------------

  int bundle_index = '0;
  int bundle_epoch = '0;
  int bundles_accepted = '0;

  task automatic bundle_skip_epoch();
    // Skip to the next epoch marker, passing its barriers
    while (bundle_mem[bundle_index][191:184] != B_EPOCH[7:0]
           && bundle_mem[bundle_index][191:184] != B_END[7:0]) begin
      if (bundle_mem[bundle_index][191:184] == B_BARRIER[7:0])
        arrived[0] = int'(bundle_mem[bundle_index][175:160]);
      bundle_index++;
    end
    bundle_epoch = core_epoch;
    bundle_valid = 1'b0;
  endtask

  task automatic drive_bundle(input logic [159:0] slots);
    for (int s = 0; s < 4; s++) begin
      logic [39:0] field;
      field = slots[40*s +: 40];
      bundle_slot_valid[s]     = field[39];
      bundle_opcode[8*s +: 8]  = field[38:31];
      bundle_dst[5*s +: 5]     = field[30:26];
      bundle_src_a[5*s +: 5]   = field[25:21];
      bundle_src_b[5*s +: 5]   = field[20:16];
      bundle_imm[16*s +: 16]   = field[15:0];
    end
  endtask

  initial begin : bundle_thread
    logic [191:0] rec;
    int gap;
    wait (started);
    @(negedge clk);
    forever begin
      if (bundle_epoch != core_epoch) bundle_skip_epoch();
      rec = bundle_mem[bundle_index];
      case (int'(rec[191:184]))
        B_END: begin
          bundle_valid = 1'b0;
          arrived[0] = INF;
          break;
        end
        B_BARRIER: begin
          bundle_valid = 1'b0;
          arrived[0] = int'(rec[175:160]);
          while (min_arrived() < int'(rec[175:160]) && bundle_epoch == core_epoch)
            @(negedge clk);
          bundle_index++;
        end
        B_EPOCH: begin
          bundle_index++;
        end
        B_WAIT: begin
          bundle_valid = 1'b0;
          repeat (int'(rec[175:160])) @(negedge clk);
          bundle_index++;
        end
        B_BUNDLE: begin
          gap = int'(rec[175:160]);
          if ((header[0] & 2) != 0 && chance(int'(header[6])))
            gap += 1 + int'(random_next() % 3);
          if (gap > 0) begin
            bundle_valid = 1'b0;
            repeat (gap) @(negedge clk);
          end
          if (bundle_epoch == core_epoch) begin
            drive_bundle(rec[159:0]);
            bundle_valid = 1'b1;
            if (rec[176] && !bundle_ready)
              fail($sformatf("bundle_ready low in a stall-free stream, bundle record %0d",
                             bundle_index));
            while (!bundle_ready && bundle_epoch == core_epoch) @(negedge clk);
            if (bundle_epoch == core_epoch) begin
              if (halted_window) fail("bundle accepted while halted");
              if (core_reset_active) fail("bundle accepted during core reset");
              bundles_accepted++;
              bundle_index++;
              @(negedge clk);
              bundle_valid = 1'b0;
            end
          end
        end
        default: begin
          fail($sformatf("bad bundle record %0d", bundle_index));
          bundle_index++;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Flags stream and the latency bound
  // ---------------------------------------------------------------------------

  int          flag_index = '0;
  logic [15:0] flags_last = '0;
  int          pulse_previous = '0;
  int          figure_previous = '0;
  int          figure_count = '0;
  int          figure_max = '0;
  int          freeze_cycle [64] = '{default: 0};
  int          latency_max = '0;

  function automatic bit is_freeze(input int at);
    return freeze_cycle[at % 64] == at;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      if (core_reset_active) begin
        flags_last = '0;
        if (flags_valid) fail("flags_valid during core reset");
        if (flags_value !== '0) fail("flags_value not cleared by the core reset");
        while (flag_index < flag_count && int'(flag_mem[flag_index][27:24]) < core_epoch)
          flag_index++;
      end else if (flags_valid) begin
        if (flag_index >= flag_count) begin
          fail($sformatf("unexpected flags pulse %h", flags_value));
        end else begin
          logic [31:0] rec;
          rec = flag_mem[flag_index];
          if (flags_value !== rec[15:0])
            fail($sformatf("flags pulse %0d: expected %h, seen %h", flag_index, rec[15:0],
                           flags_value));
          if (rec[31] && int'(cycle) - pulse_previous != int'(rec[23:16]))
            fail($sformatf("flags pulse %0d: %0d cycles after the previous, expected %0d",
                           flag_index, int'(cycle) - pulse_previous, rec[23:16]));
          if (rec[30]) freeze_cycle[cycle % 64] = int'(cycle);
          if (rec[29]) begin
            // Count back three advancing edges from the E1 exit edge
            int at;
            int latency;
            at = int'(cycle) - 1;
            for (int k = 0; k < 3; k++) begin
              at--;
              while (is_freeze(at)) at--;
            end
            latency = int'(cycle) + 1 + (rec[30] ? 1 : 0) - (at + 1);
            if (latency > latency_max) latency_max = latency;
            if (latency > int'(header[8]))
              fail($sformatf("flags pulse %0d: latency %0d cycles from IN to write-back",
                             flag_index, latency));
          end
          if (rec[28]) begin
            if (figure_count > int'(header[7]) && int'(cycle) - figure_previous > figure_max)
              figure_max = int'(cycle) - figure_previous;
            figure_previous = int'(cycle);
            figure_count++;
          end
          pulse_previous = int'(cycle);
          flag_index++;
        end
        flags_last = flags_value;
      end else if (flags_value !== flags_last) begin
        fail($sformatf("flags_value changed to %h without flags_valid", flags_value));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DMA request stream
  // ---------------------------------------------------------------------------

  int dma_index = '0;
  int dma_epoch = '0;
  int rsp_hold_until = '0;
  int timed_accept [$];
  int timed_bound [$];
  int read_accept [$];
  int read_count = '0;
  bit read_skipped [MAX_RSP] = '{default: 0};

  task automatic dma_skip_epoch();
    while (dma_mem[dma_index][127:120] != D_EPOCH[7:0]
           && dma_mem[dma_index][127:120] != D_END[7:0]) begin
      if (dma_mem[dma_index][127:120] == D_BARRIER[7:0])
        arrived[1] = int'(dma_mem[dma_index][111:96]);
      if (dma_mem[dma_index][127:120] == D_REQ[7:0] && !dma_mem[dma_index][112])
        read_count++;
      dma_index++;
    end
    dma_epoch = core_epoch;
    dma_req_valid = 1'b0;
  endtask

  initial begin : dma_thread
    logic [127:0] rec;
    wait (started);
    @(negedge clk);
    forever begin
      if (dma_epoch != core_epoch) dma_skip_epoch();
      rec = dma_mem[dma_index];
      case (int'(rec[127:120]))
        D_END: begin
          dma_req_valid = 1'b0;
          arrived[1] = INF;
          break;
        end
        D_BARRIER: begin
          dma_req_valid = 1'b0;
          arrived[1] = int'(rec[111:96]);
          while (min_arrived() < int'(rec[111:96]) && dma_epoch == core_epoch)
            @(negedge clk);
          dma_index++;
        end
        D_EPOCH: dma_index++;
        D_WAIT: begin
          dma_req_valid = 1'b0;
          repeat (int'(rec[111:96])) @(negedge clk);
          dma_index++;
        end
        D_DRAIN: begin
          dma_req_valid = 1'b0;
          while (dma_outstanding != 0 && dma_epoch == core_epoch) @(negedge clk);
          dma_index++;
        end
        D_HOLD: begin
          rsp_hold_until = int'(cycle) + int'(rec[111:96]);
          dma_index++;
        end
        D_REQ: begin
          // Beats marked for the buffer swap stop at the write address
          if (rec[114] && swap_address_cycle != INF) begin
            if (!rec[112]) begin
              read_skipped[read_count] = 1'b1;
              read_count++;
            end
            dma_index++;
            continue;
          end
          if (rec[111:96] != 0) begin
            dma_req_valid = 1'b0;
            repeat (int'(rec[111:96])) @(negedge clk);
          end
          if (dma_epoch == core_epoch) begin
            dma_req_write = rec[112];
            dma_req_addr  = rec[73:64];
            dma_req_wdata = rec[63:0];
            dma_req_wstrb = rec[95:88];
            dma_req_valid = 1'b1;
            while (!dma_req_ready && dma_epoch == core_epoch) @(negedge clk);
            if (dma_epoch == core_epoch) begin
              if (core_reset_active) fail("DMA request accepted during core reset");
              if (!rec[112]) begin
                dma_outstanding++;
                read_count++;
                read_accept.push_back(int'(cycle));
                if (rec[113]) begin
                  timed_accept.push_back(int'(cycle));
                  timed_bound.push_back(int'(rec[87:80]));
                end else begin
                  timed_accept.push_back(-1);
                  timed_bound.push_back(0);
                end
              end
              dma_index++;
              @(negedge clk);
              dma_req_valid = 1'b0;
            end
          end
        end
        default: begin
          fail($sformatf("bad DMA record %0d", dma_index));
          dma_index++;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // DMA responses
  // ---------------------------------------------------------------------------

  int          rsp_index = '0;
  logic [63:0] rsp_last = '0;
  bit          rsp_held = '0;
  bit          rsp_timed_open = '0;

  always @(negedge clk) begin
    if (started) begin
      if (core_reset_active) begin
        rsp_last = '0;
        rsp_held = 1'b0;
        dma_outstanding = 0;
        timed_accept.delete();
        timed_bound.delete();
        read_accept.delete();
        dma_rsp_ready = 1'b0;
        if (dma_rsp_valid) fail("dma_rsp_valid during core reset");
        if (dma_rsp_rdata !== '0) fail("dma_rsp_rdata not cleared by the core reset");
        if (dma_req_ready) fail("dma_req_ready during core reset");
        if (bundle_ready) fail("bundle_ready during core reset");
        while (rsp_index < rsp_count && int'(rsp_mem[rsp_index][143:136]) < core_epoch)
          rsp_index++;
      end else begin
        if (rsp_held && (!dma_rsp_valid || dma_rsp_rdata !== rsp_last))
          fail("DMA response withdrawn or changed before dma_rsp_ready");
        if (!dma_rsp_valid && dma_rsp_rdata !== rsp_last)
          fail($sformatf("dma_rsp_rdata changed to %h while dma_rsp_valid is low",
                         dma_rsp_rdata));

        // Response time of a timed read, from its acceptance
        if (dma_rsp_valid && timed_accept.size() > 0 && timed_accept[0] >= 0
            && !rsp_timed_open) begin
          if (int'(cycle) - timed_accept[0] > timed_bound[0])
            fail($sformatf("DMA read answered %0d cycles after acceptance, bound %0d",
                           int'(cycle) - timed_accept[0], timed_bound[0]));
          rsp_timed_open = 1'b1;
        end

        dma_rsp_ready = ((header[0] & 1) != 0) ? !chance(int'(header[5])) : 1'b1;
        if ((header[0] & 8) != 0 && !dma_rsp_valid) dma_rsp_ready = 1'b0;
        if (int'(cycle) < rsp_hold_until) dma_rsp_ready = 1'b0;
        if (dma_rsp_valid) rsp_last = dma_rsp_rdata;
        while (rsp_index < rsp_count && read_skipped[rsp_index]) rsp_index++;
        if (dma_rsp_valid && dma_rsp_ready) begin
          if (dma_outstanding == 0) begin
            fail($sformatf("DMA response %h with no read outstanding", dma_rsp_rdata));
          end else if (rsp_index >= rsp_count) begin
            fail("more DMA responses than expected");
          end else begin
            // A buffer read beside a BANK_MAP write sees the old mapping if
            // accepted before the write address, the new one after the response
            logic [143:0] rec;
            int           accepted;
            rec = rsp_mem[rsp_index];
            accepted = read_accept.size() > 0 ? read_accept[0] : 0;
            if (rec[128]) begin
              if (accepted < swap_address_cycle && dma_rsp_rdata !== rec[63:0])
                fail($sformatf("DMA response %0d, before the buffer swap: expected %h, seen %h",
                               rsp_index, rec[63:0], dma_rsp_rdata));
              else if (accepted > swap_response_cycle && dma_rsp_rdata !== rec[127:64])
                fail($sformatf("DMA response %0d, after the buffer swap: expected %h, seen %h",
                               rsp_index, rec[127:64], dma_rsp_rdata));
              else if (dma_rsp_rdata !== rec[63:0] && dma_rsp_rdata !== rec[127:64])
                fail($sformatf("DMA response %0d, during the buffer swap: expected %h or %h, seen %h",
                               rsp_index, rec[63:0], rec[127:64], dma_rsp_rdata));
            end else if (dma_rsp_rdata !== rec[63:0]) begin
              fail($sformatf("DMA response %0d: expected %h, seen %h", rsp_index, rec[63:0],
                             dma_rsp_rdata));
            end
            void'(read_accept.pop_front());
            rsp_index++;
            dma_outstanding--;
            void'(timed_accept.pop_front());
            void'(timed_bound.pop_front());
            rsp_timed_open = 1'b0;
          end
        end
        rsp_held = dma_rsp_valid && !dma_rsp_ready;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset and its release
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (started && !core_reset_active) begin
      int since;
      since = int'(cycle) - core_release_cycle;
      if (scan_release && since == 1 && !(bundle_ready && dma_req_ready))
        fail("readies not high in the first cycle after a core reset in scan mode");
      if (!scan_release && since <= 2 && (bundle_ready || dma_req_ready))
        fail("a ready rose before the core reset synchronizer released");
      if (since == 4 && !dma_req_ready)
        fail("dma_req_ready still low four cycles after the core reset ended");
      if (since == 4 && !bundle_ready && !halted_window && core_epoch > 0)
        fail("bundle_ready still low four cycles after the core reset ended");
    end
  end

  always @(negedge clk) begin
    if (started && halted_window && bundle_ready)
      fail("bundle_ready high while halted");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master, one step per control clock edge
  // ---------------------------------------------------------------------------

  int          axi_index = '0;
  logic [1:0]  bresp_last = '0;
  logic [1:0]  rresp_last = '0;
  logic [31:0] rdata_last = '0;
  bit          b_held = '0;
  bit          r_held = '0;
  bit          axi_aborted = '0;
  bit          write_open = '0;
  bit          read_open = '0;
  bit          b_allowed = '0;
  bit          r_allowed = '0;

  task automatic ctrl_step();
    do @(negedge clk); while (!ctrl_edge_next());
  endtask

  // Response rules around a core reset, in control steps
  function automatic bit resp_acceptable(input logic [191:0] rec, input logic [1:0] resp,
                                         output bit check_data);
    logic [1:0] expected;
    expected   = rec[143:142];
    check_data = 1'b1;
    if (rec[176] && core_reset_active) begin
      if (ctrl_steps - core_assert_step <= 4) begin
        check_data = 1'b0;
        return resp == OKAY || resp == SLVERR;
      end
      check_data = 1'b0;
      return resp == SLVERR;
    end
    if (rec[176] && ctrl_steps - core_release_step <= 6 && core_epoch > 0) begin
      if (resp == SLVERR) begin
        check_data = 1'b0;
        return 1'b1;
      end
    end
    return resp == expected;
  endfunction

  task automatic axi_write(input logic [191:0] rec, input bit wait_b);
    int steps;
    bit aw_done;
    bit w_done;
    axi_awaddr  = rec[159:148];
    axi_wdata   = rec[95:64];
    axi_wstrb   = rec[147:144];
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    steps   = 0;
    while (!(aw_done && w_done)) begin
      if (ctrl_reset_active) begin
        axi_aborted = 1'b1;
        return;
      end
      if (axi_awready !== axi_wready)
        fail("awready and wready differ");
      if (axi_awready && axi_awvalid) begin
        aw_done    = 1'b1;
        write_open = 1'b1;
        if (axi_awaddr[11:2] == 10'h003) swap_address_cycle = int'(cycle);
      end
      if (axi_wready && axi_wvalid) w_done = 1'b1;
      ctrl_step();
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (++steps > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h never accepted", rec[159:148]));
        return;
      end
    end
    if (wait_b) axi_wait_b(rec);
  endtask

  task automatic axi_wait_b(input logic [191:0] rec);
    int steps;
    bit check_data;
    steps = 0;
    forever begin
      if (ctrl_reset_active) begin
        axi_bready  = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
      axi_bready = !chance(20);
      if (axi_bvalid && axi_bready) begin
        write_open = 1'b0;
        if (axi_awaddr[11:2] == 10'h003) swap_response_cycle = int'(cycle);
        if (!resp_acceptable(rec, axi_bresp, check_data))
          fail($sformatf("AXI write to %h: response %0d, expected %0d", rec[159:148],
                         axi_bresp, rec[143:142]));
        ctrl_step();
        axi_bready = 1'b0;
        return;
      end
      ctrl_step();
      if (++steps > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h has no response", rec[159:148]));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [191:0] rec, output logic [1:0] resp,
                          output logic [31:0] data, output int accept_step);
    int steps;
    axi_araddr  = rec[159:148];
    axi_arvalid = 1'b1;
    steps = 0;
    accept_step = -1;
    forever begin
      if (ctrl_reset_active) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
      if (axi_arvalid && axi_arready) begin
        accept_step = ctrl_steps;
        read_open   = 1'b1;
      end
      axi_rready = (accept_step >= 0 || axi_rvalid) ? !chance(20) : 1'b0;
      if (axi_rvalid && axi_rready) begin
        read_open = 1'b0;
        resp = axi_rresp;
        data = axi_rdata;
        if (accept_step < 0 && !axi_arvalid) accept_step = ctrl_steps;
        ctrl_step();
        axi_rready  = 1'b0;
        axi_arvalid = 1'b0;
        return;
      end
      ctrl_step();
      if (accept_step >= 0) axi_arvalid = 1'b0;
      if (++steps > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h has no response", rec[159:148]));
        return;
      end
    end
  endtask

  task automatic check_read(input logic [191:0] rec, input logic [1:0] resp,
                            input logic [31:0] data, input logic [31:0] expected);
    bit check_data;
    if (!resp_acceptable(rec, resp, check_data)) begin
      fail($sformatf("AXI read of %h: response %0d, expected %0d", rec[159:148], resp,
                     rec[143:142]));
    end else if (check_data && rec[177] && resp == OKAY) begin
      if (rec[181]) begin
        if ((data & rec[31:0]) < expected)
          fail($sformatf("AXI read of %h: %0d, expected at least %0d", rec[159:148], data,
                         expected));
      end else if ((data & rec[31:0]) !== (expected & rec[31:0])) begin
        fail($sformatf("AXI read of %h: expected %h, seen %h (mask %h)", rec[159:148],
                       expected, data, rec[31:0]));
      end
    end
  endtask

  // Hold rules of the B and R channels
  always @(negedge clk) begin
    if (started && ctrl_edge_next()) begin
      if (ctrl_reset_active && ctrl_steps - ctrl_assert_step > 4) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail("AXI4-Lite channel active during control reset");
        if (axi_bresp !== 2'b00 || axi_rresp !== 2'b00 || axi_rdata !== '0)
          fail("AXI4-Lite response outputs not cleared by the control reset");
        b_held = 1'b0;
        r_held = 1'b0;
      end else if (!ctrl_reset_active) begin
        if (axi_bvalid && !b_allowed)
          fail("B response with no write outstanding");
        if (axi_rvalid && !r_allowed)
          fail("R response with no read outstanding");
        if (b_held && (!axi_bvalid || axi_bresp !== bresp_last))
          fail("B response withdrawn or changed before bready");
        if (r_held && (!axi_rvalid || axi_rresp !== rresp_last || axi_rdata !== rdata_last))
          fail("R response withdrawn or changed before rready");
        if (!axi_bvalid && axi_bresp !== bresp_last && !ctrl_reset_window())
          fail("bresp changed while bvalid is low");
        if (!axi_rvalid && (axi_rresp !== rresp_last || axi_rdata !== rdata_last)
            && !ctrl_reset_window())
          fail("rresp or rdata changed while rvalid is low");
      end
    end
  end

  // Sample after the master's own decisions of this step
  always @(negedge clk) begin
    #(period_ns * 0.1);
    if (started && ctrl_edge_next() && !ctrl_reset_active) begin
      b_held = axi_bvalid && !axi_bready;
      r_held = axi_rvalid && !axi_rready;
      b_allowed = write_open;
      r_allowed = read_open;
      bresp_last = axi_bresp;
      rresp_last = axi_rresp;
      rdata_last = axi_rdata;
    end
  end

  function automatic bit ctrl_reset_window();
    return ctrl_steps - ctrl_release_step <= 4;
  endfunction

  initial begin : axi_thread
    logic [191:0] rec;
    logic [1:0]   resp;
    logic [31:0]  data;
    int           accept_step;
    wait (started);
    ctrl_step();
    forever begin
      rec = axi_mem[axi_index];
      axi_aborted = 1'b0;
      while (ctrl_reset_active) ctrl_step();
      case (int'(rec[191:184]))
        A_END: begin
          arrived[2] = INF;
          break;
        end
        A_BARRIER: begin
          arrived[2] = int'(rec[175:160]);
          while (min_arrived() < int'(rec[175:160])) ctrl_step();
          swap_address_cycle  = INF;
          swap_response_cycle = INF;
        end
        A_WAIT: repeat (int'(rec[175:160])) ctrl_step();
        A_WRITE, A_POST: begin
          repeat (int'(rec[175:160])) ctrl_step();
          if (rec[180]) halted_window = 1'b0;
          axi_write(rec, rec[191:184] == A_WRITE[7:0]);
        end
        A_WAIT_B: axi_wait_b(rec);
        A_LOOP: begin
          // Repeat the last records until the given reset has come and gone
          bit again;
          if (rec[182]) again = ctrl_resets < int'(rec[175:160]) || ctrl_reset_active;
          else again = core_epoch < int'(rec[175:160]) || core_reset_active;
          if (again) axi_index -= int'(rec[95:64]) + 1;
        end
        A_READ: begin
          repeat (int'(rec[175:160])) ctrl_step();
          axi_read(rec, resp, data, accept_step);
          if (!axi_aborted) check_read(rec, resp, data, rec[63:32]);
        end
        A_POLL: begin
          int tries;
          tries = 0;
          forever begin
            axi_read(rec, resp, data, accept_step);
            if (axi_aborted) break;
            if (resp == OKAY && (data & rec[31:0]) == (rec[63:32] & rec[31:0])) begin
              if (rec[179]) halted_window = 1'b1;
              break;
            end
            if (++tries > int'(rec[175:160])) begin
              fail($sformatf("AXI poll of %h never gave %h under mask %h, last %h",
                             rec[159:148], rec[63:32], rec[31:0], data));
              break;
            end
          end
        end
        A_PAIR: begin
          // Write and read issued together; the read sees the old value
          // unless the write was accepted first
          int  write_step;
          bit  b_seen;
          bit  r_seen;
          axi_awaddr  = rec[159:148];
          axi_wdata   = rec[95:64];
          axi_wstrb   = rec[147:144];
          axi_araddr  = rec[159:148];
          axi_awvalid = 1'b1;
          axi_wvalid  = 1'b1;
          axi_arvalid = 1'b1;
          write_step  = -1;
          accept_step = -1;
          b_seen = 1'b0;
          r_seen = 1'b0;
          for (int steps = 0; steps < AXI_TIMEOUT && !(b_seen && r_seen); steps++) begin
            if (axi_awvalid && axi_awready) begin
              write_step = ctrl_steps;
              write_open = 1'b1;
            end
            if (axi_arvalid && axi_arready) begin
              accept_step = ctrl_steps;
              read_open   = 1'b1;
            end
            axi_bready = 1'b1;
            axi_rready = 1'b1;
            if (axi_rvalid) begin
              resp      = axi_rresp;
              data      = axi_rdata;
              r_seen    = 1'b1;
              read_open = 1'b0;
            end
            if (axi_bvalid) begin
              b_seen     = 1'b1;
              write_open = 1'b0;
              if (axi_bresp != OKAY) fail("AXI paired write refused");
            end
            ctrl_step();
            if (write_step >= 0) begin
              axi_awvalid = 1'b0;
              axi_wvalid  = 1'b0;
            end
            if (accept_step >= 0) axi_arvalid = 1'b0;
            if (b_seen) axi_bready = 1'b0;
            if (r_seen) axi_rready = 1'b0;
          end
          axi_bready = 1'b0;
          axi_rready = 1'b0;
          if (!b_seen || !r_seen) fail("AXI paired access never completed");
          else if (accept_step <= write_step) check_read(rec, resp, data, rec[63:32]);
          else if ((data & rec[31:0]) !== (rec[127:96] & rec[31:0]))
            check_read(rec, resp, data, rec[63:32]);
        end
        default: fail($sformatf("bad AXI record %0d", axi_index));
      endcase
      if (axi_aborted && !rec[178]) fail("AXI access cut by a control reset");
      if (axi_aborted) begin
        write_open  = 1'b0;
        read_open   = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b0;
        axi_rready  = 1'b0;
      end
      axi_index++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------

  int sys_index = '0;

  task automatic core_reset(input int cycles);
    scan_release = 1'b0;
    #(period_ns * 0.2);
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_assert_step  = ctrl_steps;
    core_epoch++;
    repeat (cycles) @(negedge clk);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    core_reset_active  = 1'b0;
    core_release_cycle = int'(cycle);
    core_release_step  = ctrl_steps;
    @(negedge clk);
  endtask

  initial begin : sys_thread
    logic [31:0] rec;
    wait (started);
    @(negedge clk);
    forever begin
      rec = sys_mem[sys_index];
      case (int'(rec[31:24]))
        S_END: begin
          arrived[3] = INF;
          break;
        end
        S_BARRIER: begin
          arrived[3] = int'(rec[23:0]);
          while (min_arrived() < int'(rec[23:0])) @(negedge clk);
        end
        S_WAIT: repeat (int'(rec[23:0])) @(negedge clk);
        S_CORE_RESET: core_reset(int'(rec[23:0]));
        S_RESET_AFTER_WRITE: begin
          // Counted from the edge that completes the next write address handshake
          do @(negedge clk); while (!(ctrl_edge_next() && axi_awvalid && axi_awready));
          repeat (int'(rec[23:12]) + 1) @(negedge clk);
          core_reset(int'(rec[11:0]));
        end
        S_SCAN_RESET: begin
          // Both resets with scan_mode high, so that the synchronizers pass
          // the reset ports straight through
          scan_mode    = 1'b1;
          scan_release = 1'b1;
          #(period_ns * 0.2);
          rst_core_n = 1'b0;
          rst_ctrl_n = 1'b0;
          core_reset_active = 1'b1;
          ctrl_reset_active = 1'b1;
          core_assert_step  = ctrl_steps;
          ctrl_assert_step  = ctrl_steps;
          core_epoch++;
          ctrl_resets++;
          repeat (int'(rec[23:0])) @(negedge clk);
          #(period_ns * 0.3);
          rst_core_n = 1'b1;
          rst_ctrl_n = 1'b1;
          core_reset_active  = 1'b0;
          ctrl_reset_active  = 1'b0;
          core_release_cycle = int'(cycle);
          core_release_step  = ctrl_steps;
          ctrl_release_step  = ctrl_steps;
          repeat (4) @(negedge clk);
          scan_mode = 1'b0;
        end
        S_CTRL_RESET: begin
          #(period_ns * 0.2);
          rst_ctrl_n = 1'b0;
          ctrl_reset_active = 1'b1;
          ctrl_resets++;
          ctrl_assert_step  = ctrl_steps;
          repeat (int'(rec[23:0])) @(negedge clk);
          #(period_ns * 0.3);
          rst_ctrl_n = 1'b1;
          ctrl_reset_active = 1'b0;
          ctrl_release_step = ctrl_steps;
          @(negedge clk);
        end
        default: fail($sformatf("bad reset record %0d", sys_index));
      endcase
      sys_index++;
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  initial begin : end_of_run
    wait (started);
    while (min_arrived() != INF) @(negedge clk);
    repeat (20) @(negedge clk);
    if (flag_index != flag_count)
      fail($sformatf("%0d of %0d flags pulses seen", flag_index, flag_count));
    if (rsp_index != rsp_count)
      fail($sformatf("%0d of %0d DMA responses seen", rsp_index, rsp_count));
    $display("vdp_tb: %0d cycles, %0d bundles, %0d flags pulses, %0d DMA responses, worst latency %0d",
             cycle, bundles_accepted, flag_index, rsp_index, latency_max);
    if ((header[0] & 4) != 0) begin
      $display("FIGURE sad_cycles_per_candidate %0d", figure_max);
      if (figure_max != int'(header[2]))
        fail($sformatf("SAD search took %0d cycles per candidate, model gives %0d",
                       figure_max, header[2]));
    end
    if (errors != 0) $display("BENCH FAIL: %s", first_error);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
