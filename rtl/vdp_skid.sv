// =============================================================================
// vdp_skid.sv : Pin register and two-entry skid buffer
// =============================================================================

module vdp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  input  logic             hold,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  logic             accept;
  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;

  assign accept = port_valid & port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  vdp_stage_register #(
    .WIDTH (WIDTH)
  ) u_pin_register (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (accept),
    .d           (port_data),
    .q           (pin_data)
  );

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             taken;
  logic             load_first;
  logic             load_second;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  assign head_valid = (count != 2'd0) | pin_valid;
  assign head_data  = (count != 2'd0) ? first : pin_data;
  assign taken      = take & head_valid;
  assign empty      = (count == 2'd0) & ~pin_valid;

  // The pin register drains into the buffer whenever the head is not taken
  assign load_first  = ((count == 2'd0) & pin_valid & ~take)
                     | ((count == 2'd1) & pin_valid & take)
                     | ((count == 2'd2) & take);
  assign load_second = ((count == 2'd1) & pin_valid & ~take)
                     | ((count == 2'd2) & pin_valid & take);

  assign count_next = count + {1'b0, pin_valid} - {1'b0, taken};

  vdp_stage_register #(
    .WIDTH (WIDTH)
  ) u_first_register (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (load_first),
    .d           ((count == 2'd2) ? second : pin_data),
    .q           (first)
  );

  vdp_stage_register #(
    .WIDTH (WIDTH)
  ) u_second_register (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (load_second),
    .d           (pin_data),
    .q           (second)
  );

  // ---------------------------------------------------------------------------
  // Count and ready
  // ---------------------------------------------------------------------------

  // Ready is registered, so one more bundle can arrive after it falls and
  // still needs a free entry. It stays high only while at most one bundle
  // waits in the pin register and the buffer together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 2'd0;
      port_ready <= 1'b0;
    end else begin
      count      <= count_next;
      port_ready <= ~hold & ((count_next + {1'b0, accept}) <= 2'd1);
    end
  end

endmodule
