# =============================================================================
# r41_setup_classes.tcl : Failing setup endpoints by class, scan controls held
# =============================================================================
#
# Trial measurement (runs/r37_r42_setup_closure.rst). From a build repository root:
#   DB=<odb> [SPEF=<slow SPEF>] FLOW_BUILD=build/flow THREADS=4 openroad -exit -no_init runs/trials/r41_setup_classes.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { scale_wire_rc; estimate_parasitics -placement }
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set tns 0.0
array set cls {}
array set worst {}
foreach p $paths {
  set s [get_property $p slack]; set tns [expr {$tns+$s}]
  set sp [get_full_name [get_property $p startpoint]]; set ep [get_full_name [get_property $p endpoint]]
  if {[string match "*u_operand.g_*register*" $ep]} {
    if {[string match "*u_operand.g_*register*" $sp]} {set c loop} elseif {[string match "*u_scratchpad.e3_*" $sp]} {set c aligner} elseif {[string match "*g_in*" $sp] || [string match "*g_match*" $sp]} {set c bundle} else {set c "other->operand"}
  } else { set c other }
  incr cls($c)
  if {![info exists worst($c)] || $s < $worst($c)} { set worst($c) $s; set wp($c) "$sp -> $ep" }
}
puts [format "EVAL wns %.3f tns %.2f failing %d" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}] $tns [llength $paths]]
foreach c [lsort [array names cls]] { puts [format "EVAL  %-15s %4d worst %.3f  %s" $c $cls($c) $worst($c) $wp($c)] }
