# =============================================================================
# place.tcl : Global placement, scan stitching and legalization
# =============================================================================

source flow/setup.tcl
load_stage 4_pdn

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block, driving
# hundreds of pins, and no repair step buffers a constant. Each load gets a
# tie cell of its own beside it.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup is repaired here already, so that the placed database shows what the
# netlist can reach before the tree is built. The rebuffering move is left out
# because it strung 45 buf_1 cells onto one SAD input in an earlier run.
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split"
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report.tcl
report_stage place

save_stage 5_place
