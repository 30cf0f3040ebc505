// =============================================================================
// vdp_regfile.sv : Flip-flop register file, eight reads, four writes
// =============================================================================

module vdp_regfile
  import vdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [7:0][REG_BITS-1:0]  read_index,
  output logic [7:0][31:0]          read_data,
  input  logic [3:0]                write_enable,
  input  logic [3:0][REG_BITS-1:0]  write_index,
  input  logic [3:0][31:0]          write_data
);

  logic [NUM_REGS-1:0][31:0] value;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_REGS; i++) begin : g_entry
    logic [3:0] write_hit;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign write_hit[p] = write_enable[p] & (write_index[p] == REG_BITS'(i));
    end

    vdp_regfile_entry u_entry (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write_hit   (write_hit),
      .write_data  (write_data),
      .value       (value[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // An index at or above NUM_REGS matches no entry and reads 0
  for (genvar p = 0; p < 8; p++) begin : g_read
    logic [NUM_REGS-1:0] select;

    for (genvar i = 0; i < NUM_REGS; i++) begin : g_select
      assign select[i] = (read_index[p] == REG_BITS'(i));
    end

    for (genvar j = 0; j < 32; j++) begin : g_bit
      logic [NUM_REGS-1:0] column;

      for (genvar i = 0; i < NUM_REGS; i++) begin : g_entry
        assign column[i] = value[i][j];
      end

      assign read_data[p][j] = |(column & select);
    end
  end

endmodule
