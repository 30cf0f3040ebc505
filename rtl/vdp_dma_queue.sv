// =============================================================================
// vdp_dma_queue.sv : DMA request queue at the memory channel
// =============================================================================

module vdp_dma_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_map,

  // Beats from the port
  input  logic        push,
  input  logic        push_write,
  input  logic [9:0]  push_address,
  input  logic [63:0] push_wdata,
  input  logic [7:0]  push_strobe,

  // SRAM access of the head
  input  logic [5:0]  core_use,
  output logic [5:0]  access,
  output logic        access_write,
  output logic [7:0]  access_row,
  output logic        access_upper,
  output logic [31:0] lower_data,
  output logic [31:0] upper_data,
  output logic [31:0] lower_mask,
  output logic [31:0] upper_mask,

  // Credit, bubble and read return
  output logic        pop,
  output logic        bubble_request,
  output logic        return_lower,
  output logic        return_upper,
  output logic        return_last,
  output logic        return_odd,
  output logic        return_buffer,
  output logic        return_sram5,
  output logic        busy,
  output logic        buffer_busy
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Shift queue, head in entry 0
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][9:0]  entry_address;
  logic [DEPTH-1:0][63:0] entry_wdata;
  logic [DEPTH-1:0][7:0]  entry_strobe;

  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load_push;
  logic [DEPTH-1:0] load_next;

  always_comb begin
    shifted_valid = pop ? (entry_valid >> 1) : entry_valid;
    for (int k = 0; k < DEPTH; k++) begin
      load_next[k] = pop;
      if (k == 0) begin
        load_push[k] = push & ~shifted_valid[k];
      end else begin
        load_push[k] = push & ~shifted_valid[k] & shifted_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (load_push[k]) begin
        entry_write[k]   <= push_write;
        entry_address[k] <= push_address;
        entry_wdata[k]   <= push_wdata;
        entry_strobe[k]  <= push_strobe;
      end else if (load_next[k] && k < DEPTH - 1) begin
        entry_write[k]   <= entry_write[k+1];
        entry_address[k] <= entry_address[k+1];
        entry_wdata[k]   <= entry_wdata[k+1];
        entry_strobe[k]  <= entry_strobe[k+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head access
  // ---------------------------------------------------------------------------

  logic       head_valid;
  logic       head_buffer;
  logic       head_odd;
  logic       head_part;
  logic [5:0] head_need;
  logic       grant;

  assign head_valid  = entry_valid[0];
  assign head_buffer = entry_address[0][9];
  assign head_odd    = entry_address[0][0];

  // A window beat takes banks 0 and 1, or 2 and 3, in one cycle. A buffer
  // beat takes the DMA-side buffer in two cycles, lower word first.
  always_comb begin
    head_need = 6'b000000;
    if (head_buffer) begin
      head_need[4] = bank_map;
      head_need[5] = ~bank_map;
    end else if (head_odd) begin
      head_need[3:2] = 2'b11;
    end else begin
      head_need[1:0] = 2'b11;
    end
  end

  assign grant  = head_valid & ~|(head_need & core_use);
  assign access = grant ? head_need : 6'b000000;
  assign pop    = grant & (~head_buffer | head_part);

  assign access_write = entry_write[0];
  assign access_upper = head_part;
  assign access_row   = head_buffer ? {entry_address[0][6:0], head_part} : entry_address[0][8:1];
  assign lower_data   = entry_wdata[0][31:0];
  assign upper_data   = entry_wdata[0][63:32];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lower_mask[8*j +: 8] = {8{entry_strobe[0][j]}};
      upper_mask[8*j +: 8] = {8{entry_strobe[0][j+4]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_part <= 1'b0;
    end else if (grant && head_buffer) begin
      head_part <= ~head_part;
    end
  end

  // ---------------------------------------------------------------------------
  // Wait counter and bubble request
  // ---------------------------------------------------------------------------

  logic [3:0] wait_count;
  logic       waiting;

  assign waiting = head_valid & ~grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count     <= 4'd0;
      bubble_request <= 1'b0;
    end else begin
      wait_count     <= waiting ? wait_count + 4'd1 : 4'd0;
      bubble_request <= waiting && wait_count == 4'd15;
    end
  end

  // ---------------------------------------------------------------------------
  // Read return tracking
  // ---------------------------------------------------------------------------

  // Data is in the capture flip-flops two cycles after the issue
  logic issue_read;
  logic issue_lower;
  logic issue_upper;
  logic issue_odd;
  logic issue_buffer;
  logic issue_sram5;
  logic capture_read;
  logic capture_lower;
  logic capture_upper;
  logic capture_odd;
  logic capture_buffer;
  logic capture_sram5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read     <= 1'b0;
      issue_lower    <= 1'b0;
      issue_upper    <= 1'b0;
      issue_odd      <= 1'b0;
      issue_buffer   <= 1'b0;
      issue_sram5    <= 1'b0;
      capture_read   <= 1'b0;
      capture_lower  <= 1'b0;
      capture_upper  <= 1'b0;
      capture_odd    <= 1'b0;
      capture_buffer <= 1'b0;
      capture_sram5  <= 1'b0;
    end else begin
      issue_read     <= grant & ~entry_write[0];
      issue_lower    <= ~head_buffer | ~head_part;
      issue_upper    <= ~head_buffer | head_part;
      issue_odd      <= head_odd;
      issue_buffer   <= head_buffer;
      issue_sram5    <= head_need[5];
      capture_read   <= issue_read;
      capture_lower  <= issue_lower;
      capture_upper  <= issue_upper;
      capture_odd    <= issue_odd;
      capture_buffer <= issue_buffer;
      capture_sram5  <= issue_sram5;
    end
  end

  assign return_lower  = capture_read & capture_lower;
  assign return_upper  = capture_read & capture_upper;
  assign return_last   = capture_read & capture_upper;
  assign return_odd    = capture_odd;
  assign return_buffer = capture_buffer;
  assign return_sram5  = capture_sram5;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_buffer;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_buffer[k] = entry_valid[k] & entry_address[k][9];
    end
  end

  assign busy        = |entry_valid | issue_read | capture_read;
  assign buffer_busy = |entry_buffer;

endmodule
