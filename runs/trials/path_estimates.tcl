# =============================================================================
# path_estimates.tcl : One path under the global-route and placement estimates
# =============================================================================
#
# Trial script (runs/r25_r32_closure_trials.rst, section 2). Times the worst
# path between two registers of a globally routed database at the slow
# corner with the global-route estimate and with the placement estimate of
# the same netlist, and prints both arrivals at every pin of the path.
#
#   DB=<7_groute odb> FROM=<start cell> TO=<end pin> FLOW_BUILD=build/flow THREADS=2 \
#       openroad -exit -no_init runs/trials/path_estimates.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
scale_wire_rc

set start [get_cells $::env(FROM)]
set end   [get_pins $::env(TO)]
proc points {start end} {
    set path [find_timing_paths -from $start -to $end -path_delay max]
    if {$path eq ""} {
        error "path_estimates: no path from $::env(FROM) to $::env(TO)"
    }
    set result {}
    foreach point [get_property $path points] {
        lappend result [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    return [list [get_property $path slack] $result]
}
estimate_parasitics -global_routing
lassign [points $start $end] routed_slack routed
estimate_parasitics -placement
lassign [points $start $end] placed_slack placed
puts [format "slack: global route %.3f ns, placement %.3f ns" $routed_slack $placed_slack]
set last_routed 0.0
set last_placed 0.0
foreach a $routed b $placed {
    lassign $a pin arrival_routed
    lassign $b other arrival_placed
    puts [format "%-60s route %6.3f (+%5.3f)  place %6.3f (+%5.3f) %s" $pin \
        $arrival_routed [expr {$arrival_routed - $last_routed}] \
        $arrival_placed [expr {$arrival_placed - $last_placed}] [expr {$pin eq $other ? "" : $other}]]
    set last_routed $arrival_routed
    set last_placed $arrival_placed
}
