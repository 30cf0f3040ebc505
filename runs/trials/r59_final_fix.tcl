# =============================================================================
# r59_final_fix.tcl : trial, r59's setup and clock slew misses on its routed block
# =============================================================================
# The clock leaf that the area step sized down is set back to buf_16, and
# setup is sized to a 0.06 ns margin on a fresh extraction, with sizing
# alone so that the extraction stays valid for every changed net, then
# incremental routing as in runs/trials/r57_final_eco.tcl. Writes 8_skew
# again, so that make rebuilds 9_final and everything after it. From a copy
# of r59's repository folder (ca0ee5f) and build:
#   FLOW_BUILD=build/flow THREADS=8 openroad -exit -no_init -threads 8 r59_final_fix.tcl
source flow/setup.tcl
load_stage 8_skew 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

exec env EXTRACT_DB=$build/8_skew.odb EXTRACT_SPEF=$build/final_fix.spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build/logs/extract_final_fix.log 2>@1
set stream [open $build/final_fix.spef]; set text [read $stream]; close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} { error "final_fix: no C_UNIT line" }
    set stream [open $build/final_fix_$corner.spef w]; puts -nonewline $stream $scaled; close $stream
    read_spef -corner $corner $build/final_fix_$corner.spef
}
hold_scan_controls
puts "final_fix before: setup [format %.4f [worst_slack -corner slow -max]] hold [format %.4f [worst_slack -corner fast -min]]"

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The leaf that the area step sized down to buf_4 over 0.161 pF of wire
set leaf [get_cells clkbuf_4_8__f_u_core.g_e1\[3\].g_shift_slot.u_register.gated_clk]
if {[llength $leaf] != 1} {
    error "final_fix: leaf buffer not found"
}
replace_cell $leaf sg13g2_buf_16
repair_timing -setup -setup_margin 0.06 -sequence "sizeup" -verbose
puts "final_fix after sizing: setup [format %.4f [worst_slack -corner slow -max]]"

set moved {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
    }
    lappend moved $name
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "final_fix: [llength $moved] cells new or resized: $moved"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_final_fix.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $build/reports/final_fix_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $build/reports/final_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna_final_fix.rpt
save_stage 8_skew
