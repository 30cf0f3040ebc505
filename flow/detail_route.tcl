# =============================================================================
# detail_route.tcl : Detailed routing, antenna repair and the timing ECO
# =============================================================================

source flow/setup.tcl
load_stage 7_groute 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas

# Detailed routes differ from the global ones that the first repair saw, and
# 10 to 11 nets broke the antenna rule after routing (r11, r12). Each round
# makes room for diodes, adds them and routes the changed nets again. The
# diode placement fails with the fill in place (DPL-0036, r12).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
save_stage 8_route_before_eco

# Timing ECO on the routed block, in this session; it saves each round's
# database, checks its antennas and keeps the best round as 8_route
# (flow/route_eco.tcl)
source flow/route_eco.tcl
