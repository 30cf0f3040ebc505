// =============================================================================
// vdp_core.sv : Four-slot pipeline, register file and write-back
// =============================================================================

module vdp_core
  import vdp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Bundle port
  input  logic                  bundle_valid,
  input  logic [3:0]            bundle_slot_valid,
  input  logic [31:0]           bundle_opcode,
  input  logic [19:0]           bundle_dst,
  input  logic [19:0]           bundle_src_a,
  input  logic [19:0]           bundle_src_b,
  input  logic [63:0]           bundle_imm,
  output logic                  bundle_ready,

  // Flags
  output logic                  flags_valid,
  output logic [15:0]           flags_value,

  // Scratchpad, index 0 is slot 2 and index 1 is slot 3
  output logic [1:0]            e1_mem_valid,
  output logic [1:0]            e1_mem_write,
  output logic [1:0][31:0]      e1_mem_base,
  output logic [1:0][15:0]      e1_mem_offset,
  output logic [1:0][31:0]      e1_mem_wdata,
  input  logic                  freeze,
  input  logic [1:0][31:0]      e3_load_data,
  input  logic                  dma_bubble_req,

  // Control registers
  input  logic                  halt_req,
  input  logic                  dbg_valid,
  input  logic                  dbg_write,
  input  logic [REG_BITS-1:0]   dbg_index,
  input  logic [31:0]           dbg_wdata,
  output logic                  core_idle,
  output logic [31:0]           dbg_rdata,
  output logic                  stall_event
);

  localparam int SLOT_BITS          = 8 + 3 * REG_BITS + IMM_BITS;
  localparam int BUNDLE_BITS        = NUM_SLOTS * (1 + SLOT_BITS);
  localparam int ALU_CONTROL_BITS   = 30;
  localparam int SHIFT_CONTROL_BITS = 13;

  logic advance;
  logic bubble_pending;
  logic take;

  assign advance = ~freeze;
  assign take    = advance & ~bubble_pending;

  // ---------------------------------------------------------------------------
  // IN stage
  // ---------------------------------------------------------------------------

  logic [BUNDLE_BITS-1:0] port_bundle;
  logic [BUNDLE_BITS-1:0] head_bundle;
  logic                   head_valid;
  logic                   skid_empty;
  logic                   load_in;

  assign port_bundle = {bundle_slot_valid, bundle_opcode, bundle_dst, bundle_src_a, bundle_src_b, bundle_imm};

  vdp_skid #(
    .WIDTH (BUNDLE_BITS)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .port_valid  (bundle_valid),
    .port_data   (port_bundle),
    .port_ready  (bundle_ready),
    .hold        (halt_req),
    .take        (take),
    .head_valid  (head_valid),
    .head_data   (head_bundle),
    .empty       (skid_empty)
  );

  assign load_in = take & head_valid;

  // A DMA bubble request waits for the next slot, which then takes no bundle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble_pending <= 1'b0;
    end else begin
      bubble_pending <= dma_bubble_req | (bubble_pending & ~advance);
    end
  end

  assign stall_event = freeze | (advance & bubble_pending);

  // Head fields
  logic [3:0]                 head_slot_valid;
  logic [3:0][7:0]            head_opcode;
  logic [3:0][REG_BITS-1:0]   head_dst;
  logic [3:0][REG_BITS-1:0]   head_src_a;
  logic [3:0][REG_BITS-1:0]   head_src_b;
  logic [3:0][IMM_BITS-1:0]   head_imm;

  assign {head_slot_valid, head_opcode, head_dst, head_src_a, head_src_b, head_imm} = head_bundle;

  // IN register
  logic                       in_valid;
  logic [3:0]                 in_slot_valid;
  logic [3:0][7:0]            in_opcode;
  logic [3:0][REG_BITS-1:0]   in_dst;
  logic [3:0][REG_BITS-1:0]   in_src_a;
  logic [3:0][REG_BITS-1:0]   in_src_b;
  logic [3:0][IMM_BITS-1:0]   in_imm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_slot_valid <= '0;
    end else if (advance) begin
      in_valid      <= load_in;
      in_slot_valid <= head_slot_valid & {4{load_in}};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_in
    vdp_stage_register #(
      .WIDTH (8 + 3 * REG_BITS + IMM_BITS)
    ) u_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (load_in & head_slot_valid[s]),
      .d           ({head_opcode[s], head_dst[s], head_src_a[s], head_src_b[s], head_imm[s]}),
      .q           ({in_opcode[s], in_dst[s], in_src_a[s], in_src_b[s], in_imm[s]})
    );
  end

  // ---------------------------------------------------------------------------
  // RD stage
  // ---------------------------------------------------------------------------

  logic [3:0][4:0]                    rd_op;
  logic [3:0][1:0]                    rd_fmt;
  logic [3:0]                         rd_write;
  logic [3:0]                         rd_alu;
  logic [3:0]                         rd_shift;
  logic [3:0]                         rd_long;
  logic [3:0]                         rd_compare;
  logic [3:0]                         rd_unit;
  logic [3:0]                         rd_memory;
  logic [3:0]                         rd_store;
  logic [3:0]                         rd_use_imm;
  logic [3:0]                         rd_invert_b;
  logic [3:0][31:0]                   rd_imm_operand;
  logic [3:0][ALU_CONTROL_BITS-1:0]   rd_alu_control;
  logic [3:0][SHIFT_CONTROL_BITS-1:0] rd_shift_control;

  for (genvar s = 0; s < 4; s++) begin : g_decode
    vdp_decode #(
      .SLOT (s)
    ) u_decode (
      .slot_valid    (in_slot_valid[s]),
      .opcode        (in_opcode[s]),
      .dst           (in_dst[s]),
      .imm           (in_imm[s]),
      .op            (rd_op[s]),
      .fmt           (rd_fmt[s]),
      .write         (rd_write[s]),
      .class_alu     (rd_alu[s]),
      .class_shift   (rd_shift[s]),
      .class_long    (rd_long[s]),
      .compare       (rd_compare[s]),
      .unit_valid    (rd_unit[s]),
      .memory        (rd_memory[s]),
      .store         (rd_store[s]),
      .use_imm       (rd_use_imm[s]),
      .invert_b      (rd_invert_b[s]),
      .imm_operand   (rd_imm_operand[s]),
      .alu_control   (rd_alu_control[s]),
      .shift_control (rd_shift_control[s])
    );
  end

  // Register file, port 2s reads operand A and 2s+1 operand B of slot s.
  // Debug reads borrow slot 3's A port, which is free while halted.
  logic [7:0][REG_BITS-1:0] read_index;
  logic [7:0][31:0]         read_data;
  logic [3:0]               write_enable;
  logic [3:0][REG_BITS-1:0] write_index;
  logic [3:0][31:0]         write_data;

  for (genvar s = 0; s < 3; s++) begin : g_read_index
    assign read_index[2*s]   = in_src_a[s];
    assign read_index[2*s+1] = in_src_b[s];
  end

  assign read_index[6] = dbg_valid ? dbg_index : in_src_a[3];
  assign read_index[7] = in_src_b[3];

  vdp_regfile u_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_index   (read_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data)
  );

  // Forwarding and operand registers
  logic [3:0]               e1_forward;
  logic [3:0][REG_BITS-1:0] e1_dst;
  logic [3:0][31:0]         e1_result;
  logic [3:0]               e2_forward;
  logic [3:0][REG_BITS-1:0] e2_dst;
  logic [3:0][31:0]         e2_result;
  logic [3:0]               e3_forward;
  logic [3:0][REG_BITS-1:0] e3_dst;
  logic [3:0][31:0]         e3_result;
  logic [3:0][31:0]         e1_a;
  logic [3:0][31:0]         e1_b;
  logic [3:0][31:0]         e1_unit_a;
  logic [3:0][31:0]         e1_unit_b;
  logic [3:0][3:0]          e1_compare_bits;

  vdp_operand u_operand (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .advance     (advance),
    .load        (in_slot_valid),
    .index_a     (in_src_a),
    .index_b     (in_src_b),
    .use_imm     (rd_use_imm),
    .invert_b    (rd_invert_b),
    .imm_operand (rd_imm_operand),
    .file_data   (read_data),
    .e1_forward  (e1_forward),
    .e1_dst      (e1_dst),
    .e1_result   (e1_result),
    .e2_forward  (e2_forward),
    .e2_dst      (e2_dst),
    .e2_result   (e2_result),
    .e3_forward  (e3_forward),
    .e3_dst      (e3_dst),
    .e3_result   (e3_result),
    .operand_a   (e1_a),
    .operand_b   (e1_b),
    .unit_a      (e1_unit_a),
    .unit_b      (e1_unit_b)
  );

  // ---------------------------------------------------------------------------
  // E1 stage
  // ---------------------------------------------------------------------------

  logic                               e1_valid;
  logic [3:0]                         e1_slot_valid;
  logic [3:0]                         e1_write;
  logic [3:0]                         e1_compare;
  logic [3:0]                         e1_unit;
  logic [3:2]                         e1_memory;
  logic [1:0][4:0]                    e1_op;
  logic [1:0][1:0]                    e1_fmt;
  logic [3:2][SHIFT_CONTROL_BITS-1:0] e1_shift_control;
  logic [3:0][IMM_BITS-1:0]           e1_imm;
  logic [3:0][ALU_CONTROL_BITS-1:0]   e1_alu_control;
  logic [3:0]                         e1_alu;
  logic [3:2]                         e1_shift;
  logic [3:0]                         e1_long;
  logic [3:2]                         e1_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid      <= 1'b0;
      e1_slot_valid <= '0;
      e1_write      <= '0;
      e1_compare    <= '0;
      e1_unit       <= '0;
    end else if (advance) begin
      e1_valid      <= in_valid;
      e1_slot_valid <= in_slot_valid;
      e1_write      <= rd_write;
      e1_compare    <= rd_compare;
      e1_unit       <= rd_unit;
    end
  end

  // The memory requests clear at the first clock edge of a core reset, so
  // that the SRAM pins change only at clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_memory <= '0;
    end else if (advance) begin
      e1_memory <= rd_memory[3:2];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_e1
    // The shift slots carry the SRAM offset and write enable, so their
    // register has no reset.
    if (s >= 2) begin : g_shift_slot
      vdp_stage_register #(
        .WIDTH (SHIFT_CONTROL_BITS + REG_BITS + IMM_BITS + 4 + ALU_CONTROL_BITS),
        .RESET (1'b0)
      ) u_register (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (advance & in_slot_valid[s]),
        .d           ({rd_shift_control[s], in_dst[s], in_imm[s], rd_alu[s], rd_long[s], rd_shift[s], rd_store[s], rd_alu_control[s]}),
        .q           ({e1_shift_control[s], e1_dst[s], e1_imm[s], e1_alu[s], e1_long[s], e1_shift[s], e1_store[s], e1_alu_control[s]})
      );
    end else begin : g_mac_slot
      vdp_stage_register #(
        .WIDTH (5 + 2 + REG_BITS + IMM_BITS + 2 + ALU_CONTROL_BITS)
      ) u_register (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (advance & in_slot_valid[s]),
        .d           ({rd_op[s], rd_fmt[s], in_dst[s], in_imm[s], rd_alu[s], rd_long[s], rd_alu_control[s]}),
        .q           ({e1_op[s], e1_fmt[s], e1_dst[s], e1_imm[s], e1_alu[s], e1_long[s], e1_alu_control[s]})
      );
    end

    vdp_alu u_alu (
      .a            (e1_a[s]),
      .b            (e1_b[s]),
      .control      (e1_alu_control[s]),
      .result       (e1_result[s]),
      .compare_bits (e1_compare_bits[s])
    );

    assign e1_forward[s] = e1_write[s] & e1_alu[s];
  end

  // Multiplier, SAD and accumulators in slots 0 and 1
  logic [1:0][31:0] mac_result;

  for (genvar s = 0; s < 2; s++) begin : g_mac
    vdp_mac_unit u_mac (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .advance     (advance),
      .e1_valid    (e1_unit[s]),
      .e1_op       (e1_op[s]),
      .e1_fmt      (e1_fmt[s]),
      .e1_a        (e1_unit_a[s]),
      .e1_b        (e1_unit_b[s]),
      .e1_imm      (e1_imm[s]),
      .e3_result   (mac_result[s])
    );
  end

  // Shifters and memory requests in slots 2 and 3
  logic [1:0][31:0] shift_result;

  for (genvar s = 2; s < 4; s++) begin : g_shift
    vdp_shifter u_shifter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .advance     (advance),
      .e1_valid    (e1_unit[s]),
      .e1_control  (e1_shift_control[s]),
      .e1_a        (e1_unit_a[s]),
      .e1_b        (e1_unit_b[s]),
      .e1_imm      (e1_imm[s]),
      .e2_result   (shift_result[s-2])
    );

    // A frozen E1 issues no request
    assign e1_mem_valid[s-2]  = advance & e1_memory[s];
    assign e1_mem_write[s-2]  = e1_store[s];
    assign e1_mem_base[s-2]   = e1_unit_a[s];
    assign e1_mem_offset[s-2] = e1_imm[s];
    assign e1_mem_wdata[s-2]  = e1_unit_b[s];
  end

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  logic        flags_load;
  logic [15:0] flags_next;

  assign flags_load = advance & (|e1_compare);

  for (genvar s = 0; s < 4; s++) begin : g_flags
    assign flags_next[4*s+3:4*s] = {4{e1_compare[s]}} & e1_compare_bits[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= flags_load;
    end
  end

  vdp_stage_register #(
    .WIDTH (16)
  ) u_flags_register (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (flags_load),
    .d           (flags_next),
    .q           (flags_value)
  );

  // ---------------------------------------------------------------------------
  // E2 stage
  // ---------------------------------------------------------------------------

  logic             e2_valid;
  logic [3:0]       e2_slot_valid;
  logic [3:0]       e2_write;
  logic [3:2]       e2_shift;
  logic [3:0]       e2_long;
  logic [3:0][31:0] e2_alu_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid      <= 1'b0;
      e2_slot_valid <= '0;
      e2_write      <= '0;
    end else if (advance) begin
      e2_valid      <= e1_valid;
      e2_slot_valid <= e1_slot_valid;
      e2_write      <= e1_write;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_e2
    if (s >= 2) begin : g_shift_slot
      vdp_stage_register #(
        .WIDTH (REG_BITS + 2 + 32)
      ) u_register (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (advance & e1_slot_valid[s]),
        .d           ({e1_dst[s], e1_long[s], e1_shift[s], e1_result[s]}),
        .q           ({e2_dst[s], e2_long[s], e2_shift[s], e2_alu_result[s]})
      );

      assign e2_result[s] = e2_shift[s] ? shift_result[s-2] : e2_alu_result[s];
    end else begin : g_mac_slot
      vdp_stage_register #(
        .WIDTH (REG_BITS + 1 + 32)
      ) u_register (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (advance & e1_slot_valid[s]),
        .d           ({e1_dst[s], e1_long[s], e1_result[s]}),
        .q           ({e2_dst[s], e2_long[s], e2_alu_result[s]})
      );

      assign e2_result[s] = e2_alu_result[s];
    end

    assign e2_forward[s] = e2_write[s] & ~e2_long[s];
  end

  // ---------------------------------------------------------------------------
  // E3 stage and write-back
  // ---------------------------------------------------------------------------

  // E3 always completes, so a freeze hands it a bubble
  logic             e3_valid;
  logic [3:0]       e3_write;
  logic [3:0]       e3_long;
  logic [3:0][31:0] e3_early_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_write <= '0;
    end else begin
      e3_valid <= advance & e2_valid;
      e3_write <= e2_write & {4{advance}};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_e3
    vdp_stage_register #(
      .WIDTH (REG_BITS + 1 + 32)
    ) u_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (advance & e2_slot_valid[s]),
      .d           ({e2_dst[s], e2_long[s], e2_result[s]}),
      .q           ({e3_dst[s], e3_long[s], e3_early_result[s]})
    );

    if (s < 2) begin : g_mac_result
      assign e3_result[s] = e3_long[s] ? mac_result[s] : e3_early_result[s];
    end else begin : g_load_result
      assign e3_result[s] = e3_long[s] ? e3_load_data[s-2] : e3_early_result[s];
    end

    assign e3_forward[s] = e3_write[s];
  end

  // Debug writes borrow slot 3's write port, which is idle while halted
  logic debug_write;

  assign debug_write = dbg_valid & dbg_write;

  for (genvar s = 0; s < 3; s++) begin : g_write
    assign write_enable[s] = e3_write[s];
    assign write_index[s]  = e3_dst[s];
    assign write_data[s]   = e3_result[s];
  end

  assign write_enable[3] = e3_write[3] | debug_write;
  assign write_index[3]  = debug_write ? dbg_index : e3_dst[3];
  assign write_data[3]   = debug_write ? dbg_wdata : e3_result[3];

  // ---------------------------------------------------------------------------
  // Debug read and status
  // ---------------------------------------------------------------------------

  vdp_stage_register #(
    .WIDTH (32)
  ) u_debug_register (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (dbg_valid & ~dbg_write),
    .d           (read_data[6]),
    .q           (dbg_rdata)
  );

  assign core_idle = skid_empty & ~in_valid & ~e1_valid & ~e2_valid & ~e3_valid;

endmodule
