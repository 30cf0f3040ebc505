# =============================================================================
# global_route.tcl : Global routing, antennas and parasitic estimate
# =============================================================================

source flow/setup.tcl
load_stage 6_cts 1

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. Metal2 and Metal3 carry most pin access,
# so they keep the larger share of spare capacity to shorten detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin 30

# Fill cells go in before detailed routing, where they route clean. The kit's
# decap cells are left out.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/report.tcl
report_stage global_route

# Static drop at the slow corner's supply with the tool's default activity,
# fed from the TopMetal1 block pins
foreach {net volts} {VDD 1.08 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner slow -voltage_file $build/reports/ir_$net.csv
}

save_stage 7_groute
