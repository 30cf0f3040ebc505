// =============================================================================
// vdp_dma_port.sv : Frame DMA port, crossing stages and responses
// =============================================================================

module vdp_dma_port (
  input  logic        clk,
  input  logic        rst_n,

  // North port
  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic        dma_req_write,
  input  logic [9:0]  dma_req_addr,
  input  logic [63:0] dma_req_wdata,
  input  logic [7:0]  dma_req_wstrb,
  output logic        dma_rsp_valid,
  input  logic        dma_rsp_ready,
  output logic [63:0] dma_rsp_rdata,

  // Toward the memory channel
  output logic        beat_valid,
  output logic        beat_write,
  output logic [9:0]  beat_address,
  output logic [63:0] beat_wdata,
  output logic [7:0]  beat_strobe,
  input  logic        beat_pop,
  input  logic        return_lower,
  input  logic        return_upper,
  input  logic        return_last,
  input  logic [63:0] return_data,
  output logic        busy,
  output logic        buffer_busy
);

  localparam int REQUEST_CREDITS = 4;
  localparam int RESPONSE_SLOTS  = 8;
  localparam int STORE_DEPTH     = RESPONSE_SLOTS - 1;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic        pin_valid;
  logic        pin_ready;
  logic        pin_write;
  logic [9:0]  pin_address;
  logic [63:0] pin_wdata;
  logic [7:0]  pin_strobe;
  logic        accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= dma_req_valid;
      pin_ready <= dma_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_write   <= dma_req_write;
    pin_address <= dma_req_addr;
    pin_wdata   <= dma_req_wdata;
    pin_strobe  <= dma_req_wstrb;
  end

  // A beat was taken at the last edge if ready was high before it
  assign accept = pin_valid & pin_ready;

  // ---------------------------------------------------------------------------
  // Crossing stages toward the memory channel
  // ---------------------------------------------------------------------------

  logic        stage1_valid;
  logic        stage1_write;
  logic [9:0]  stage1_address;
  logic [63:0] stage1_wdata;
  logic [7:0]  stage1_strobe;
  logic        stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_write   <= pin_write;
    stage1_address <= pin_address;
    stage1_wdata   <= pin_wdata;
    stage1_strobe  <= pin_strobe;
    beat_write     <= stage1_write;
    beat_address   <= stage1_address;
    beat_wdata     <= stage1_wdata;
    beat_strobe    <= stage1_strobe;
  end

  assign beat_valid = stage2_valid;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Each beat reserves a queue entry and a response slot when it is accepted.
  // A write returns its response slot once its direction is known.
  logic       pop_stage1;
  logic       pop_stage2;
  logic [2:0] request_credits;
  logic [2:0] request_credits_next;
  logic [3:0] response_credits;
  logic [3:0] response_credits_next;
  logic       response_taken;

  assign response_taken = dma_rsp_valid & dma_rsp_ready;

  always_comb begin
    request_credits_next  = request_credits - {2'b00, accept} + {2'b00, pop_stage2};
    response_credits_next = response_credits - {3'b000, accept & ~pin_write}
                          + {3'b000, response_taken};
  end

  // Ready also reserves room for a beat that may be taken at this edge,
  // which is seen only in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_stage1       <= 1'b0;
      pop_stage2       <= 1'b0;
      request_credits  <= 3'(REQUEST_CREDITS);
      response_credits <= 4'(RESPONSE_SLOTS);
      dma_req_ready    <= 1'b0;
    end else begin
      pop_stage1       <= beat_pop;
      pop_stage2       <= pop_stage1;
      request_credits  <= request_credits_next;
      response_credits <= response_credits_next;
      dma_req_ready    <= (request_credits_next > {2'b00, dma_req_ready})
                        & (response_credits_next > {3'b000, dma_req_ready});
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing stages toward the port
  // ---------------------------------------------------------------------------

  logic        return1_valid;
  logic [31:0] return1_lower;
  logic [31:0] return1_upper;
  logic        return2_valid;
  logic [63:0] return2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= return_last;
      return2_valid <= return1_valid;
    end
  end

  // Buffer beats return their two words in consecutive cycles
  always_ff @(posedge clk) begin
    if (return_lower) begin
      return1_lower <= return_data[31:0];
    end
    if (return_upper) begin
      return1_upper <= return_data[63:32];
    end
    return2_data <= {return1_upper, return1_lower};
  end

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0][63:0] store_data;
  logic [2:0]                   store_head;
  logic [2:0]                   store_tail;
  logic [2:0]                   store_count;
  logic                         output_free;
  logic                         store_pop;
  logic                         store_push;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'(STORE_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign output_free = ~dma_rsp_valid | dma_rsp_ready;
  assign store_pop   = output_free & (store_count != 3'd0);
  assign store_push  = return2_valid & ~(output_free & (store_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_head    <= 3'd0;
      store_tail    <= 3'd0;
      store_count   <= 3'd0;
      dma_rsp_valid <= 1'b0;
      dma_rsp_rdata <= 64'd0;
    end else begin
      if (store_pop) begin
        store_head <= next_slot(store_head);
      end
      if (store_push) begin
        store_tail <= next_slot(store_tail);
      end
      store_count <= store_count + {2'b00, store_push} - {2'b00, store_pop};
      if (output_free) begin
        dma_rsp_valid <= store_pop | return2_valid;
        if (store_pop) begin
          dma_rsp_rdata <= store_data[store_head];
        end else if (return2_valid) begin
          dma_rsp_rdata <= return2_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store_data[store_tail] <= return2_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign busy = accept | stage1_valid | stage2_valid
              | (request_credits != 3'(REQUEST_CREDITS))
              | (response_credits != 4'(RESPONSE_SLOTS));

  assign buffer_busy = (accept & pin_address[9])
                     | (stage1_valid & stage1_address[9])
                     | (stage2_valid & beat_address[9]);

endmodule
