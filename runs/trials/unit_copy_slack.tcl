# =============================================================================
# unit_copy_slack.tcl : Worst setup slack from each operand register copy
# =============================================================================
#
# Trial script (runs/r25_r32_closure_trials.rst, section 2). Worst slow-corner
# setup path from each slot's ALU copy and units' copy of the operand
# registers, and from the register file, on a routed database with a SPEF.
#
#   DB=<odb> SPEF=<slow SPEF> FLOW_BUILD=build/flow THREADS=2 \
#       openroad -exit -no_init runs/trials/unit_copy_slack.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc worst_from {label cells} {
    if {[llength $cells] == 0} {
        error "unit_copy_slack: no register found for $label"
    }
    set path [find_timing_paths -from $cells -path_delay max -group_path_count 1]
    puts [format "%-14s worst %7.3f ns to %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
for {set slot 0} {$slot < 4} {incr slot} {
    worst_from "units' copy $slot" [get_cells -quiet u_core.u_operand.g_unit_register\[$slot\].u_register.q*]
    worst_from "ALU copy $slot"    [get_cells -quiet u_core.u_operand.g_register\[$slot\].u_register.q*]
}
worst_from "register file" [get_cells -quiet u_core.u_regfile.g_entry*.u_entry.value*]
