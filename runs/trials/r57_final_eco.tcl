# =============================================================================
# final_eco.tcl : trial, the last two sign-off misses of r57 fixed on its
# routed block (runs/r57_place_buffer_step.rst)
# =============================================================================
# A delay cell on SRAM 1's A_DIN[20] (hold -3.1 ps at the fast corner, setup
# slack 0.456 ns there) and setup sizing to a 0.03 ns margin on the ECO's
# extraction, then incremental routing as in flow/skew_eco.tcl. Writes
# 8_skew again, so that make rebuilds 9_final and everything after it.
# From a copy of r57's repository folder and build:
#   FLOW_BUILD=build/flow THREADS=8 openroad -exit -no_init -threads 8 final_eco.tcl
source flow/setup.tcl
load_stage 8_skew 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

exec env EXTRACT_DB=$build/8_skew.odb EXTRACT_SPEF=$build/final_eco.spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build/logs/extract_final_eco.log 2>@1
set stream [open $build/final_eco.spef]; set text [read $stream]; close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} { error "final_eco: no C_UNIT line" }
    set stream [open $build/final_eco_$corner.spef w]; puts -nonewline $stream $scaled; close $stream
    read_spef -corner $corner $build/final_eco_$corner.spef
}
hold_scan_controls
puts "final_eco before: setup [format %.4f [worst_slack -corner slow -max]] hold [format %.4f [worst_slack -corner fast -min]]"
report_checks -path_delay min -corner fast -through [get_pins u_scratchpad.g_sram\[1\].u_sram.u_macro/A_DIN\[20\]] -format end

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

set pin [get_pins u_scratchpad.g_sram\[1\].u_sram.u_macro/A_DIN\[20\]]
set iterm [sta::sta_to_db_pin $pin]
lassign [$iterm getAvgXY] found x y
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 5.0}]] \
    -buffer_name final_hold_0 -net_name final_hold_net_0
repair_timing -setup -setup_margin 0.03 -sequence "sizeup,swap" -verbose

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
puts "final_eco: [llength $moved] cells new or resized: $moved"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_final_eco.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $build/reports/final_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $build/reports/final_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna_final_eco.rpt
save_stage 8_skew
