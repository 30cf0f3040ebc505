# =============================================================================
# place.tcl : Global placement, scan stitching and legalization
# =============================================================================

source flow/setup.tcl
load_stage 4_pdn

# Global placement, port buffers and electrical repair see the scan controls
# free, as before, and the setup repair sees them held. Held during global
# placement, its own electrical repair left the scan enable and test mode
# trees out (6,774 buffers against 7,695 on the same netlist in a trial).
free_scan_controls

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The forwarding loop's ALUs, late mux legs and operand registers are placed
# in one region for global placement (flow/cluster.tcl). The first region
# (r14 to r17) also held the register file, the selects and the whole mux,
# 210,000 um2 of cells at 36% of the region, and gave no better loop slack
# than no region; this one holds only the loop, 108,700 um2 at 30%, and
# took placement from -0.397 ns (r24) to -0.118 ns (r30).

# Timing-driven placement runs repair_design inside, and its rebuffering
# stopped with RSZ-2008 (wire step options empty) on the outputs of
# u_scratchpad.e3_sram5[1] (r15) and, with that net held, of e3_sram5[0]
# (r16). The E3 select flops of the load aligner (window, bank, byte and
# SRAM 5) are therefore held out of that repair and repaired after placement.
set held_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_scratchpad.e3_*] \
                   -filter "direction == output"]]
if {[llength $held_nets] < 12} {
    error "found [llength $held_nets] output nets of the E3 aligner selects, expected 12 or more"
}
source flow/cluster.tcl
set_dont_touch $held_nets
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $held_nets
remove_cluster

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# SRAM reset mend
# -----------------------------------------------------------------------------

source flow/reset_mend.tcl

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block, driving
# hundreds of pins, and no repair step buffers a constant. Most loads are the
# reset pins of registers without a reset, since every scan flop of the kit
# has one. repair_tie_fanout gave each load a cell of its own, 2,354 cells
# and 17,084 um2 (r17), and its -max_fanout option did not change that
# (r18). Each tie cell now serves up to eight loads within 25 um, which took
# 11,600 um2 off the placed r18 database in a trial.
source flow/tie_cells.tcl
share_tie_cells sg13g2_tielo L_LO
share_tie_cells sg13g2_tiehi L_HI

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and its logic, and
# r12 had 146 ports without one.
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
hold_scan_controls

# Setup is repaired here already, so that the placed database shows what the
# netlist can reach before the tree is built. The 0.1 ns margin covers the
# loop's loss from placement to sign-off on r12 (0.08 ns), and the 20% slew
# and capacitance margins the SRAM pins, which broke their limits at
# sign-off without them (r11).
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,clone,split" -max_buffer_percent 2

# The rebuffering move strings single-fanout buf_1 cells into chains of 20 to
# 45 on a side input, which then sit on the critical path. Every chain link
# is removed and the paths are repaired again by sizing alone. The list is
# checked first because remove_buffers with no name strips every buffer.
set chain_links {}
foreach cell [get_cells -quiet rebuffer*] {
    if {[get_property $cell ref_name] != "sg13g2_buf_1"} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} {
        continue
    }
    set next [get_cells -of_objects [lindex $loads 0]]
    if {[string match rebuffer* [get_full_name $next]] && [get_property $next ref_name] == "sg13g2_buf_1"} {
        lappend chain_links [get_full_name $cell]
    }
}
puts "rebuffer chain links removed: [llength $chain_links]"
if {[llength $chain_links] > 0} {
    remove_buffers {*}$chain_links
}
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,clone,split"

# -----------------------------------------------------------------------------
# Register file write enables
# -----------------------------------------------------------------------------

# Each entry's clock gate enable comes from a single nand2 to nand4 of the
# write decode, which the placer leaves up to a few hundred microns from the
# gate. On r12 five of them reached 2.6 ns of slew at sign-off (limit 2.507)
# while the estimate read about half of that, and nand3 and nand4 have no
# stronger size. A buf_4 beside each driver takes the long wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set enable_pins [get_pins u_core.u_regfile.g_entry*.u_entry.u_gate.u_gate/GATE]
if {[llength $enable_pins] != 16} {
    error "found [llength $enable_pins] register file clock gate enables, not 16"
}
foreach pin $enable_pins {
    set net    [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name regfile_enable -net_name regfile_enable_net
}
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
