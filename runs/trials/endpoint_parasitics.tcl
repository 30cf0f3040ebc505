# =============================================================================
# endpoint_parasitics.tcl : Worst endpoints under a SPEF and under the estimate
# =============================================================================
#
# Trial script (runs/r25_r32_closure_trials.rst, section 2). Lists the 40
# worst setup endpoints of a routed database at the slow corner with a SPEF,
# and the slack of each under the placement estimate of the same netlist.
#
#   DB=<routed odb> SPEF=<slow SPEF> FLOW_BUILD=build/flow THREADS=2 \
#       openroad -exit -no_init runs/trials/endpoint_parasitics.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
scale_wire_rc
read_spef $::env(SPEF)

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]]]
}
if {[llength $ends] == 0} {
    error "endpoint_parasitics: no setup path found"
}
estimate_parasitics -placement
foreach end $ends {
    lassign $end name slack start
    set path [find_timing_paths -to [get_pins $name] -path_delay max]
    puts [format "%-70s spef %7.3f  estimate %7.3f  from %s" $name $slack [get_property $path slack] $start]
}
