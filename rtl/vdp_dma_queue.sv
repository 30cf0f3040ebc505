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
  input  logic [3:0]  core_claim,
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
  // Circular queue
  // ---------------------------------------------------------------------------

  // Entries stay where they were written and the head is found by a pointer.
  // A pop then moves only the pointer, so the late grant never reaches the
  // entry registers.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][9:0]  entry_address;
  logic [DEPTH-1:0][63:0] entry_wdata;
  logic [DEPTH-1:0][7:0]  entry_strobe;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;

  // The head drives the SRAM pins, so the queue state and the part flag clear
  // at the first clock edge of a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push && write_pointer == 2'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (pop && read_pointer == 2'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_pointer == 2'(k)) begin
        entry_write[k]   <= push_write;
        entry_address[k] <= push_address;
        entry_wdata[k]   <= push_wdata;
        entry_strobe[k]  <= push_strobe;
      end
    end
  end

  // Head entry
  logic        head_write;
  logic [9:0]  head_address;
  logic [63:0] head_wdata;
  logic [7:0]  head_strobe;

  assign head_write   = entry_write[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_wdata   = entry_wdata[read_pointer];
  assign head_strobe  = entry_strobe[read_pointer];

  // ---------------------------------------------------------------------------
  // Head access
  // ---------------------------------------------------------------------------

  logic       head_valid;
  logic       head_buffer;
  logic       head_odd;
  logic       head_part;
  logic [5:0] head_need;
  logic       grant;

  assign head_valid  = entry_valid[read_pointer];
  assign head_buffer = head_address[9];
  assign head_odd    = head_address[0];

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

  // The core never reaches the DMA-side buffer, so only window banks are
  // checked. A buffer beat then does not wait for the address add.
  assign grant  = head_valid & (head_buffer | ~|(head_need[3:0] & core_claim));
  assign access = grant ? head_need : 6'b000000;
  assign pop    = grant & (~head_buffer | head_part);

  assign access_write = head_write;
  assign access_upper = head_part;
  assign access_row   = head_buffer ? {head_address[6:0], head_part} : head_address[8:1];
  assign lower_data   = head_wdata[31:0];
  assign upper_data   = head_wdata[63:32];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lower_mask[8*j +: 8] = {8{head_strobe[j]}};
      upper_mask[8*j +: 8] = {8{head_strobe[j+4]}};
    end
  end

  always_ff @(posedge clk) begin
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
      issue_read     <= grant & ~head_write;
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

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_buffer
    assign entry_buffer[k] = entry_valid[k] & entry_address[k][9];
  end

  assign busy        = |entry_valid | issue_read | capture_read;
  assign buffer_busy = |entry_buffer;

endmodule
