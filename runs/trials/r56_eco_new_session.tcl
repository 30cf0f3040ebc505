# =============================================================================
# r56_eco_new_session.tcl : Routed-block ECO on a saved database
# =============================================================================
#
# Trial harness (runs/r55_r56_area.rst). Runs flow/route_eco.tcl in a
# session of its own on the database that the routing stage saved before
# its ECO, as the stage would run it after detailed routing. From a build
# repository root, with 8_route_before_eco.odb in FLOW_BUILD:
#   FLOW_BUILD=<dir> THREADS=4 openroad -exit -no_init -threads 4 runs/trials/r56_eco_new_session.tcl

source flow/setup.tcl
load_stage 8_route_before_eco 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/route_eco.tcl
