# =============================================================================
# detail_route.tcl : Detailed routing and antenna repair
# =============================================================================

source flow/setup.tcl
load_stage 7_groute 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas

# Detailed routes differ from the global ones that the first repair saw, and
# 11 nets broke the antenna rule after routing (r11). Each round adds diodes
# and routes the changed nets again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt

save_stage 8_route
