# =============================================================================
# r47_unchecked_downsizing.tcl : Data cells or leaf clock buffers sized down at once
# =============================================================================
#
# Trial measurement (runs/r48_r50_area.rst), without any per-cell check.
# MODE=data: every signal cell with a smaller size whose output's setup
# slack exceeds MARGIN goes one step down. MODE=clock: every leaf clock
# buffer (buf_16 driving flip-flops only) outside the operand groups'
# trees goes to TARGET. Timing before and after on a routed database with
# its scaled SPEFs. From a build repository root:
#   DB=<odb> SPEF_SLOW=<spef> SPEF_FAST=<spef> MODE=data MARGIN=0.3 FLOW_BUILD=<dir> \
#       THREADS=2 openroad -exit -no_init -threads 2 runs/trials/r47_unchecked_downsizing.tcl

source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source flow/area_recovery.tcl
set block [ord::get_db_block]

proc figures {tag} {
    hold_scan_controls
    set setup [worst_slack -corner slow -max]
    set tns   [total_negative_slack -corner slow -max]
    free_scan_controls
    set hold  [worst_slack -corner fast -min]
    puts [format "%-10s setup %.4f ns, tns %.3f ns, hold %.4f ns (both corners loaded)" $tag $setup $tns $hold]
}
figures before

set changed 0
set gain 0.0
if {$::env(MODE) eq "data"} {
    hold_scan_controls
    set clock [area_clock_network]
    set changes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $clock [$inst getName]]} continue
        set smaller [area_next_smaller [$master getName]]
        if {$smaller eq ""} continue
        set term [area_output_pin $inst]
        if {$term eq "" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
        if {![string is double -strict $slack] || $slack <= $::env(MARGIN)} continue
        lappend changes [list [$inst getName] [$master getName] $smaller]
    }
    foreach change $changes {
        lassign $change name old smaller
        replace_cell [get_cells $name] [lindex [get_lib_cells */$smaller] 0]
        incr changed
        set gain [expr {$gain + [area_master_area $old] - [area_master_area $smaller]}]
    }
} else {
    set operand [area_operand_clock_cells]
    set clock [area_clock_network]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        set name [$inst getName]
        if {![dict exists $clock $name] || [dict exists $operand $name] || [string match opclk* $name]} continue
        set term [area_output_pin $inst]
        if {$term eq "" || [$term getNet] eq "NULL"} continue
        set leaf 1
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && ![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        replace_cell [get_cells $name] [lindex [get_lib_cells */$::env(TARGET)] 0]
        incr changed
        set gain [expr {$gain + [area_master_area sg13g2_buf_16] - [area_master_area $::env(TARGET)]}]
    }
}
puts [format "%d cells changed, %.0f um2" $changed $gain]
figures after
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
