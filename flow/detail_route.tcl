# =============================================================================
# detail_route.tcl : Detailed routing
# =============================================================================

source flow/setup.tcl
load_stage 7_groute 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

save_stage 8_route
