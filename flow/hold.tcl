# =============================================================================
# hold.tcl : Hold repair at one corner
# =============================================================================

# Each corner gets a session of its own (see setup.tcl). The SRAM inputs
# miss hold at the slow corner too, so both corners are repaired in turn.
set corners $::env(HOLD_CORNER)
source flow/setup.tcl
load_stage $::env(HOLD_FROM) 1

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage hold_$corners

save_stage $::env(HOLD_TO)
