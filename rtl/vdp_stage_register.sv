// =============================================================================
// vdp_stage_register.sv : Register group behind its own clock gate
// =============================================================================

module vdp_stage_register #(
  parameter int WIDTH     = 1,
  parameter bit DUPLICATE = 1'b0,
  parameter bit RESET     = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  vdp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // A group without reset holds SRAM addresses or write data. The core reset
  // must not move those pins between clock edges, and their request is
  // cleared elsewhere. A duplicate carries the same state as another register
  // group, and keep stops synthesis from merging the two.
  if (DUPLICATE && !RESET) begin : g_duplicate_hold
    (* keep *)
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end else if (DUPLICATE) begin : g_duplicate
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else if (!RESET) begin : g_hold
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end else begin : g_single
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end

endmodule
