# =============================================================================
# func.sdc : Functional mode constraints for vdp
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

set core_period 7.14

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -----------------------------------------------------------------------------
# Control clock
# -----------------------------------------------------------------------------

# The gate passes one core pulse in two (clk_ctrl_en high every other cycle),
# so the generated clock keeps the core clock's high phase and a 14.28 ns
# period.
set ctrl_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *ctrl_clock_gate*]
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} \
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

# Functional mode holds both scan controls low, which keeps the control
# clock gate on its enable and the flops on their functional inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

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

# Bundle from decode
set bundle_in [get_ports {bundle_valid bundle_slot_valid* bundle_opcode* bundle_dst* bundle_src_a* bundle_src_b* bundle_imm* clk_ctrl_en}]
set_input_delay  {*}$core_edge -max 3.2 $bundle_in
set_input_delay  {*}$core_edge -min 0.0 $bundle_in
set_output_delay {*}$core_edge -max 3.6 [get_ports bundle_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports bundle_ready]

# Flags to decode
set_output_delay {*}$core_edge -max 3.6 [get_ports flags_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports flags_*]

# Frame DMA
set dma_in  [get_ports {dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_req_wstrb* dma_rsp_ready}]
set dma_out [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata*}]
set_input_delay  {*}$core_edge -max 2.9 $dma_in
set_input_delay  {*}$core_edge -min 0.0 $dma_in
set_output_delay {*}$core_edge -max 2.9 $dma_out
set_output_delay {*}$core_edge -min 0.0 $dma_out

# AXI4-Lite
set axi_in  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$ctrl_edge -max 6.4 $axi_in
set_input_delay  {*}$ctrl_edge -min 0.0 $axi_in
set_output_delay {*}$ctrl_edge -max 6.4 $axi_out
set_output_delay {*}$ctrl_edge -min 0.0 $axi_out

# Scan, a quarter of the period
set scan_budget [expr {0.25 * $core_period}]
set scan_in_ports [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0.0 $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and are released through
# synchronizers. One core period bounds the wire to the first stages, and hold
# is not checked because the assertion has no clock relation. The same bound
# covers the path from rst_core_n to each SRAM's A_MEN, which the fall of the
# pin takes low. The macro therefore sees no access from the second edge
# after the fall, while the request registers, which have no asynchronous
# clear, are cleared at the edges.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ctrl_n}]
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
