# =============================================================================
# hold_shift.tcl : Hold repair in scan shift mode
# =============================================================================

# The functional constraints leave the reset ports asynchronous, but shift
# mode times them as inputs of the test clock, and there both reset
# synchronizers missed hold and removal by up to 0.07 ns at sign-off (r11).
# Setup in shift has a 40 ns period, so no margin is kept for it here, and
# functional setup is protected by repairing only shift-mode hold.
source flow/setup.tcl
load_stage 6_hold 1 shift

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.06
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage hold_shift

save_stage 6_cts
