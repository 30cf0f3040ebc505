// =============================================================================
// vdp_scratchpad.sv : Scratchpad banks, conflicts, load capture and DMA
// =============================================================================

module vdp_scratchpad (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             bank_map,

  // Load/store slots, index 0 = slot 2, index 1 = slot 3
  input  logic [1:0]       e1_mem_valid,
  input  logic [1:0]       e1_mem_write,
  input  logic [1:0][31:0] e1_mem_base,
  input  logic [1:0][15:0] e1_mem_offset,
  input  logic [1:0][31:0] e1_mem_wdata,
  output logic             freeze,
  output logic [1:0][31:0] e3_load_data,
  output logic             dma_bubble_req,

  // DMA beats from the port crossing stages
  input  logic             dma_beat_valid,
  input  logic             dma_beat_write,
  input  logic [9:0]       dma_beat_address,
  input  logic [63:0]      dma_beat_wdata,
  input  logic [7:0]       dma_beat_strobe,
  output logic             dma_pop,
  output logic             dma_return_lower,
  output logic             dma_return_upper,
  output logic             dma_return_last,
  output logic [63:0]      dma_return_data,
  output logic             dma_busy,
  output logic             dma_buffer_busy
);

  localparam int NUM_SRAMS = 6;

  // ---------------------------------------------------------------------------
  // Load alignment
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] align_word(
    input logic [NUM_SRAMS-1:0][31:0] words,
    input logic                       window,
    input logic [1:0]                 bank,
    input logic [1:0]                 byte_offset,
    input logic                       sram5
  );
    logic [31:0] lower;
    logic [23:0] upper;
    logic [55:0] pair;
    logic [31:0] next_word;
    if (window) begin
      lower = words[bank];
    end else if (sram5) begin
      lower = words[5];
    end else begin
      lower = words[4];
    end
    next_word = words[bank + 2'd1];
    upper     = next_word[23:0];
    pair  = {upper, lower};
    case (byte_offset)
      2'd0:    align_word = pair[31:0];
      2'd1:    align_word = pair[39:8];
      2'd2:    align_word = pair[47:16];
      default: align_word = pair[55:24];
    endcase
  endfunction

  // Row of one SRAM for a slot access. The second word of an access that
  // starts in bank 3 lies in bank 0 of the next row.
  function automatic logic [7:0] sram_row(
    input int         index,
    input logic [1:0] bank,
    input logic [7:0] row_first,
    input logic [7:0] row_next
  );
    if (index < 4 && index < int'(bank)) begin
      sram_row = row_next;
    end else begin
      sram_row = row_first;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // E1 address generation and conflict
  // ---------------------------------------------------------------------------

  logic [1:0][NUM_SRAMS-1:0] e1_set;
  logic [1:0][3:0]           e1_banks;
  logic [1:0]                e1_window;
  logic [1:0][1:0]           e1_bank;
  logic [1:0][1:0]           e1_byte;
  logic [1:0][7:0]           e1_row_first;
  logic [1:0][7:0]           e1_row_next;

  for (genvar s = 0; s < 2; s++) begin : g_address
    vdp_mem_address u_address (
      .write           (e1_mem_write[s]),
      .bank_map        (bank_map),
      .base            (e1_mem_base[s]),
      .offset          (e1_mem_offset[s]),
      .sram_set        (e1_set[s]),
      .predicted_banks (e1_banks[s]),
      .window          (e1_window[s]),
      .bank            (e1_bank[s]),
      .byte_offset     (e1_byte[s]),
      .row_first       (e1_row_first[s]),
      .row_next        (e1_row_next[s])
    );
  end

  logic       advance;
  logic [1:0] e1_request;
  logic       conflict;
  logic       conflict_q;
  logic       freeze_q;

  // A frozen E1 issues no request. The local flag qualifies the requests
  // whether or not the core has already gated e1_mem_valid.
  assign e1_request = e1_mem_valid & {2{advance}};
  assign conflict   = e1_request[0] & e1_request[1] & |(e1_set[0] & e1_set[1]);

  // The flag is set only when E1 advances, so a freeze never lasts two cycles.
  // The core gets its own copy, which keeps its advance tree off the SRAM
  // paths. The local copy is stored inverted so that synthesis cannot merge
  // the two flip-flops. Both clear at the first clock edge of a core reset,
  // like every register that reaches the SRAM pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance  <= 1'b1;
      freeze_q <= 1'b0;
    end else begin
      advance  <= ~conflict;
      freeze_q <= conflict;
    end
  end

  assign conflict_q = ~advance;
  assign freeze     = freeze_q;

  // ---------------------------------------------------------------------------
  // E2 copy of the memory operations
  // ---------------------------------------------------------------------------

  logic                      e2_load2;
  logic [1:0]                e2_window;
  logic [1:0][1:0]           e2_bank;
  logic [1:0][1:0]           e2_byte;
  logic [1:0]                e2_sram5;
  logic                      e2_conflict;
  logic [NUM_SRAMS-1:0]      e2_set3;
  logic                      e2_write3;
  logic [31:0]               e2_wdata3;
  logic [7:0]                e2_row_first3;
  logic [7:0]                e2_row_next3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_load2    <= 1'b0;
      e2_conflict <= 1'b0;
    end else if (advance) begin
      e2_load2    <= e1_request[0] & ~e1_mem_write[0];
      e2_conflict <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_set3 <= '0;
    end else if (advance) begin
      e2_set3 <= e1_request[1] ? e1_set[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_window     <= e1_window;
      e2_bank       <= e1_bank;
      e2_byte       <= e1_byte;
      e2_sram5      <= {e1_set[1][5], e1_set[0][5]};
      e2_write3     <= e1_mem_write[1];
      e2_wdata3     <= e1_mem_wdata[1];
      e2_row_first3 <= e1_row_first[1];
      e2_row_next3  <= e1_row_next[1];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------

  // Slot 3 comes from E1, or in a freeze cycle from the deferred E2 copy. Its
  // set in E1 ignores a conflict, because slot 2 then owns the shared SRAMs
  // and the others only see a read that is not used.
  logic [NUM_SRAMS-1:0] slot3_set;
  logic                 slot3_write;
  logic [31:0]          slot3_wdata;
  logic [1:0]           slot3_bank;
  logic [7:0]           slot3_row_first;
  logic [7:0]           slot3_row_next;

  assign slot3_set       = conflict_q ? e2_set3 : e1_request[1] ? e1_set[1] : '0;
  assign slot3_write     = conflict_q ? e2_write3 : e1_mem_write[1];
  assign slot3_wdata     = conflict_q ? e2_wdata3 : e1_mem_wdata[1];
  assign slot3_bank      = conflict_q ? e2_bank[1] : e1_bank[1];
  assign slot3_row_first = conflict_q ? e2_row_first3 : e1_row_first[1];
  assign slot3_row_next  = conflict_q ? e2_row_next3 : e1_row_next[1];

  logic [NUM_SRAMS-1:0] slot2_set;

  assign slot2_set = e1_request[0] ? e1_set[0] : '0;

  // Window banks each slot may take, known from the low address bits. They
  // cover the exact sets, so the DMA head can be granted before the full add.
  logic [3:0] slot2_claim;
  logic [3:0] slot3_claim;
  logic [3:0] core_claim;
  logic       buffer_claim;

  assign slot2_claim  = e1_request[0] ? e1_banks[0] : 4'b0000;
  assign slot3_claim  = conflict_q ? e2_set3[3:0] : e1_request[1] ? e1_banks[1] : 4'b0000;
  assign core_claim   = slot2_claim | slot3_claim;
  assign buffer_claim = |e1_request | (conflict_q & |e2_set3[5:4]);

  // DMA head
  logic [NUM_SRAMS-1:0] dma_access;
  logic                 dma_write;
  logic [7:0]           dma_row;
  logic                 dma_upper;
  logic [31:0]          dma_lower_data;
  logic [31:0]          dma_upper_data;
  logic [31:0]          dma_lower_mask;
  logic [31:0]          dma_upper_mask;
  logic                 return_odd;
  logic                 return_buffer;
  logic                 return_sram5;

  vdp_dma_queue u_dma_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_map       (bank_map),
    .push           (dma_beat_valid),
    .push_write     (dma_beat_write),
    .push_address   (dma_beat_address),
    .push_wdata     (dma_beat_wdata),
    .push_strobe    (dma_beat_strobe),
    .core_claim     (core_claim),
    .access         (dma_access),
    .access_write   (dma_write),
    .access_row     (dma_row),
    .access_upper   (dma_upper),
    .lower_data     (dma_lower_data),
    .upper_data     (dma_upper_data),
    .lower_mask     (dma_lower_mask),
    .upper_mask     (dma_upper_mask),
    .pop            (dma_pop),
    .bubble_request (dma_bubble_req),
    .return_lower   (dma_return_lower),
    .return_upper   (dma_return_upper),
    .return_last    (dma_return_last),
    .return_odd     (return_odd),
    .return_buffer  (return_buffer),
    .return_sram5   (return_sram5),
    .busy           (dma_busy),
    .buffer_busy    (dma_buffer_busy)
  );

  // Pin multiplexers, core first
  logic [NUM_SRAMS-1:0]       sram_request;
  logic [NUM_SRAMS-1:0]       sram_write;
  logic [NUM_SRAMS-1:0]       sram_read;
  logic [NUM_SRAMS-1:0][7:0]  sram_address;
  logic [NUM_SRAMS-1:0][31:0] sram_wdata;
  logic [NUM_SRAMS-1:0][31:0] sram_mask;
  logic [NUM_SRAMS-1:0][31:0] sram_rdata;
  logic [NUM_SRAMS-1:0]       dma_side;

  // The DMA-side buffer is fixed by bank_map, which keeps its pins off the
  // address add
  assign dma_side = {~bank_map, bank_map, 4'b0000};

  // A_MEN follows the claims and the grant, which are known early. A_WEN is
  // exact and A_REN is its inverse, so a claimed SRAM that no slot reaches
  // does a read that nobody takes. Its word reaches the capture flip-flops
  // only after the word they hold has been used.
  always_comb begin
    for (int i = 0; i < NUM_SRAMS; i++) begin
      logic dma_half;
      dma_half = (i == 1) || (i == 3) || (i >= 4 && dma_upper);
      if (dma_side[i]) begin
        sram_request[i] = dma_access[i];
      end else if (i >= 4) begin
        sram_request[i] = buffer_claim;
      end else begin
        sram_request[i] = core_claim[i % 4] | dma_access[i];
      end
      if (dma_side[i]) begin
        sram_write[i]   = dma_write;
        sram_address[i] = dma_row;
        sram_wdata[i]   = dma_half ? dma_upper_data : dma_lower_data;
        sram_mask[i]    = dma_half ? dma_upper_mask : dma_lower_mask;
      end else if (slot2_set[i]) begin
        sram_write[i]   = e1_mem_write[0];
        sram_address[i] = sram_row(i, e1_bank[0], e1_row_first[0], e1_row_next[0]);
        sram_wdata[i]   = e1_mem_wdata[0];
        sram_mask[i]    = '1;
      end else if (i >= 4 || slot3_claim[i % 4]) begin
        sram_write[i]   = slot3_set[i] & slot3_write;
        sram_address[i] = sram_row(i, slot3_bank, slot3_row_first, slot3_row_next);
        sram_wdata[i]   = slot3_wdata;
        sram_mask[i]    = '1;
      end else begin
        sram_write[i]   = dma_access[i] & dma_write;
        sram_address[i] = dma_row;
        sram_wdata[i]   = dma_half ? dma_upper_data : dma_lower_data;
        sram_mask[i]    = dma_half ? dma_upper_mask : dma_lower_mask;
      end
      sram_read[i] = ~sram_write[i];
    end
  end

  for (genvar i = 0; i < NUM_SRAMS; i++) begin : g_sram
    vdp_sram u_sram (
      .clk        (clk),
      .rst_pin_n  (rst_pin_n),
      .scan_mode  (scan_mode),
      .request    (sram_request[i]),
      .write      (sram_write[i]),
      .read       (sram_read[i]),
      .address    (sram_address[i]),
      .write_data (sram_wdata[i]),
      .bit_mask   (sram_mask[i]),
      .read_data  (sram_rdata[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read capture at the macro pins
  // ---------------------------------------------------------------------------

  logic [NUM_SRAMS-1:0]       read_issued;
  logic [NUM_SRAMS-1:0]       capture_clk;
  logic [NUM_SRAMS-1:0][31:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= sram_request & sram_read;
    end
  end

  // Nothing may sit between A_DOUT and these flip-flops, because the access
  // time leaves about 1.2 ns of the cycle.
  for (genvar i = 0; i < NUM_SRAMS; i++) begin : g_capture
    vdp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[i]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge capture_clk[i]) begin
      word <= sram_rdata[i];
    end

    assign capture[i] = word;
  end

  // ---------------------------------------------------------------------------
  // Slot 2 hold register and E3 alignment
  // ---------------------------------------------------------------------------

  logic [31:0] hold;

  always_ff @(posedge clk) begin
    if (e2_conflict && advance && e2_load2) begin
      hold <= align_word(capture, e2_window[0], e2_bank[0], e2_byte[0], e2_sram5[0]);
    end
  end

  logic            e3_conflict;
  logic [1:0]      e3_window;
  logic [1:0][1:0] e3_bank;
  logic [1:0][1:0] e3_byte;
  logic [1:0]      e3_sram5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_conflict <= 1'b0;
    end else if (advance) begin
      e3_conflict <= e2_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e3_window <= e2_window;
      e3_bank   <= e2_bank;
      e3_byte   <= e2_byte;
      e3_sram5  <= e2_sram5;
    end
  end

  assign e3_load_data[0] = e3_conflict ? hold
                         : align_word(capture, e3_window[0], e3_bank[0], e3_byte[0], e3_sram5[0]);
  assign e3_load_data[1] = align_word(capture, e3_window[1], e3_bank[1], e3_byte[1], e3_sram5[1]);

  // ---------------------------------------------------------------------------
  // DMA read return
  // ---------------------------------------------------------------------------

  always_comb begin
    if (return_buffer) begin
      dma_return_data[31:0]  = return_sram5 ? capture[5] : capture[4];
      dma_return_data[63:32] = return_sram5 ? capture[5] : capture[4];
    end else if (return_odd) begin
      dma_return_data[31:0]  = capture[2];
      dma_return_data[63:32] = capture[3];
    end else begin
      dma_return_data[31:0]  = capture[0];
      dma_return_data[63:32] = capture[1];
    end
  end

endmodule
