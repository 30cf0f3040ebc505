// =============================================================================
// vdp_operand.sv : Result forwarding and operand registers
// =============================================================================

module vdp_operand
  import vdp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     advance,
  input  logic [3:0]               load,
  input  logic [3:0][REG_BITS-1:0] index_a,
  input  logic [3:0][REG_BITS-1:0] index_b,
  input  logic [3:0]               use_imm,
  input  logic [3:0]               invert_b,
  input  logic [3:0][31:0]         imm_operand,
  input  logic [7:0][31:0]         file_data,
  input  logic [3:0]               e1_forward,
  input  logic [3:0][REG_BITS-1:0] e1_dst,
  input  logic [3:0][31:0]         e1_result,
  input  logic [3:0]               e2_forward,
  input  logic [3:0][REG_BITS-1:0] e2_dst,
  input  logic [3:0][31:0]         e2_result,
  input  logic [3:0]               e3_forward,
  input  logic [3:0][REG_BITS-1:0] e3_dst,
  input  logic [3:0][31:0]         e3_result,
  output logic [3:0][31:0]         operand_a,
  output logic [3:0][31:0]         operand_b,
  output logic [3:0][31:0]         unit_a,
  output logic [3:0][31:0]         unit_b
);

  function automatic logic [3:0] highest(input logic [3:0] hit);
    highest[3] = hit[3];
    highest[2] = hit[2] & ~hit[3];
    highest[1] = hit[1] & ~hit[3] & ~hit[2];
    highest[0] = hit[0] & ~hit[3] & ~hit[2] & ~hit[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Forwarding select and mux, one per operand
  // ---------------------------------------------------------------------------

  // Selects come from registered indices and tags only, so the E1 ALU results
  // pass through the data legs alone.
  logic [7:0][31:0] next_operand;

  for (genvar d = 0; d < 8; d++) begin : g_dest
    localparam int  SLOT      = d / 2;
    localparam bit  OPERAND_B = (d % 2 == 1);

    logic [REG_BITS-1:0] index;
    logic [3:0]          hit1;
    logic [3:0]          hit2;
    logic [3:0]          hit3;
    logic [3:0]          pick1;
    logic [3:0]          pick2;
    logic [3:0]          pick3;
    logic                pick_imm;
    logic                pick_file;
    logic                found1;
    logic                found2;
    logic                found3;
    logic                invert;
    logic [31:0]         held_data;
    logic [31:0]         alu_data;

    if (OPERAND_B) begin : g_b
      assign index    = index_b[SLOT];
      assign pick_imm = use_imm[SLOT];
      assign invert   = invert_b[SLOT];
    end else begin : g_a
      assign index    = index_a[SLOT];
      assign pick_imm = 1'b0;
      assign invert   = 1'b0;
    end

    for (genvar k = 0; k < 4; k++) begin : g_source
      assign hit1[k] = e1_forward[k] & (e1_dst[k] == index);
      assign hit2[k] = e2_forward[k] & (e2_dst[k] == index);
      assign hit3[k] = e3_forward[k] & (e3_dst[k] == index);
    end

    // Nearest stage first, then the highest slot within it
    assign found1    = ~pick_imm & (|hit1);
    assign found2    = ~pick_imm & ~found1 & (|hit2);
    assign found3    = ~pick_imm & ~found1 & ~found2 & (|hit3);
    assign pick1     = highest(hit1) & {4{found1}};
    assign pick2     = highest(hit2) & {4{found2}};
    assign pick3     = highest(hit3) & {4{found3}};
    assign pick_file = ~pick_imm & ~found1 & ~found2 & ~found3;

    // Register file, immediate and the E2 and E3 results
    logic [31:0] held_select;

    assign held_select = ({32{pick_imm}} & imm_operand[SLOT])
                       | ({32{pick_file}} & file_data[d])
                       | ({32{pick2[0]}} & e2_result[0])
                       | ({32{pick2[1]}} & e2_result[1])
                       | ({32{pick2[2]}} & e2_result[2])
                       | ({32{pick2[3]}} & e2_result[3])
                       | ({32{pick3[0]}} & e3_result[0])
                       | ({32{pick3[1]}} & e3_result[1])
                       | ({32{pick3[2]}} & e3_result[2])
                       | ({32{pick3[3]}} & e3_result[3]);

    // Inverted only when selected, so the ALU leg below can join by OR
    assign held_data = held_select ^ {32{invert & ~found1}};

    // The E1 ALU results arrive last, so they join in the final gate. The
    // inversion for subtraction is folded into their selects.
    logic [3:0] pick1_true;
    logic [3:0] pick1_invert;

    assign pick1_true   = pick1 & {4{~invert}};
    assign pick1_invert = pick1 & {4{invert}};

    assign alu_data = ({32{pick1_true[0]}} & e1_result[0])
                    | ({32{pick1_true[1]}} & e1_result[1])
                    | ({32{pick1_true[2]}} & e1_result[2])
                    | ({32{pick1_true[3]}} & e1_result[3])
                    | ({32{pick1_invert[0]}} & ~e1_result[0])
                    | ({32{pick1_invert[1]}} & ~e1_result[1])
                    | ({32{pick1_invert[2]}} & ~e1_result[2])
                    | ({32{pick1_invert[3]}} & ~e1_result[3]);

    assign next_operand[d] = held_data | alu_data;
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_register
    vdp_stage_register #(
      .WIDTH (64)
    ) u_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (advance & load[s]),
      .d           ({next_operand[2*s+1], next_operand[2*s]}),
      .q           ({operand_b[s], operand_a[s]})
    );
  end

  // The multiply, SAD, shift and memory units read a second copy, so that
  // the ALU's copy drives the ALU alone and stays beside the forwarding muxes.
  // In slots 2 and 3 it is the SRAM address base and write data, so it has no
  // reset.
  for (genvar s = 0; s < 4; s++) begin : g_unit_register
    vdp_stage_register #(
      .WIDTH     (64),
      .DUPLICATE (1'b1),
      .RESET     (s < 2)
    ) u_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (advance & load[s]),
      .d           ({next_operand[2*s+1], next_operand[2*s]}),
      .q           ({unit_b[s], unit_a[s]})
    );
  end

endmodule
