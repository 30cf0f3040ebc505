# =============================================================================
# r58_reset_gate_path.tcl : Delay from rst_core_n to each SRAM enable
# =============================================================================

# Run from the repository root with FLOW_BUILD and THREADS set, on the
# global-routed database, as the flow's own stages load it.
source flow/setup.tcl
load_stage 7_groute 1
estimate_parasitics -global_routing
report_checks -from [get_ports rst_core_n] -to [get_pins -hierarchical */A_MEN] -group_path_count 6 -format end
