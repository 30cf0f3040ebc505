# =============================================================================
# r29_eco_round.tcl : One more routed-block ECO round, in a session of its own
# =============================================================================
#
# Trial (runs/r25_r32_closure_trials.rst, r29). The build folder holds a
# routed database, after the first ECO, under the name 8_route_before_eco;
# flow/route_eco.tcl then runs its round on it and saves 8_route.
#
#   cp <build>/flow/8_route.odb <trial>/flow/8_route_before_eco.odb
#   FLOW_BUILD=<trial>/flow THREADS=4 openroad -exit -no_init -threads 4 runs/trials/r29_eco_round.tcl

source flow/setup.tcl
load_stage 8_route_before_eco 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/route_eco.tcl
