# =============================================================================
# shift.sdc : Scan shift mode constraints for vdp
# =============================================================================

# -----------------------------------------------------------------------------
# Test clock
# -----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.43 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -----------------------------------------------------------------------------
# Control clock
# -----------------------------------------------------------------------------

# scan_mode holds the control clock gate open, so it passes every test clock
# edge.
set ctrl_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *ctrl_clock_gate*]
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $ctrl_gate -filter "direction == output"]
set_clock_uncertainty -setup 0.43 [get_clocks clk_ctrl]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ctrl]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high: every flop takes its chain input,
# every clock gate is open and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# -----------------------------------------------------------------------------
# Drive, load and design rules
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ctrl_edge [at_mean_arrival clk_ctrl]
set port_budget [expr {0.25 * $shift_period}]

# AXI4-Lite, on the control clock
set axi_in  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$ctrl_edge -max $port_budget $axi_in
set_input_delay  {*}$ctrl_edge -min 0.0 $axi_in
set_output_delay {*}$ctrl_edge -max $port_budget $axi_out
set_output_delay {*}$ctrl_edge -min 0.0 $axi_out

# Every other port, on the test clock. The tester holds the resets inactive
# in step with the test clock, so they are timed as synchronous inputs here.
set core_in  [get_ports {clk_ctrl_en rst_core_n rst_ctrl_n bundle_valid bundle_slot_valid* bundle_opcode*
                         bundle_dst* bundle_src_a* bundle_src_b* bundle_imm* dma_req_valid dma_req_write
                         dma_req_addr* dma_req_wdata* dma_req_wstrb* dma_rsp_ready scan_en scan_mode scan_in*}]
set core_out [get_ports {bundle_ready flags_* dma_req_ready dma_rsp_valid dma_rsp_rdata* scan_out*}]
set_input_delay  {*}$core_edge -max $port_budget $core_in
set_input_delay  {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max $port_budget $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out
