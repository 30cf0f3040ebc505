# =============================================================================
# r40_group_links.tcl : Operand groups' worst paths to and from other registers
# =============================================================================
#
# Trial measurement (runs/r37_r42_setup_closure.rst). From a build repository root:
#   DB=<odb> [SPEF=<slow SPEF>] FLOW_BUILD=build/flow THREADS=4 openroad -exit -no_init runs/trials/r40_group_links.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
scale_wire_rc
estimate_parasitics -placement
set allops {}
for {set slot 0} {$slot < 4} {incr slot} {
  foreach {kind instance} {alu g_register unit g_unit_register} {
    set c [get_cells u_core.u_operand.$instance\[$slot\].u_register.q\[*\]*]
    dict set groupcells $kind$slot $c
    lappend allops {*}$c
  }
}
set opd [get_pins -of_objects $allops -filter "lib_pin_name == D"]
set others_d {}
foreach p [all_registers -data_pins] { lappend others_d $p }
# endpoints not in operand regs
set opset [dict create]
foreach p $opd { dict set opset [get_full_name $p] 1 }
set rest_d {}
foreach p [all_registers -data_pins] { if {![dict exists $opset [get_full_name $p]]} { lappend rest_d $p } }
lappend rest_d {*}[all_outputs]
dict for {g c} $groupcells {
  set p1 [find_timing_paths -from $c -to $rest_d -path_delay max -group_path_count 1]
  set s1 [expr {[llength $p1] ? [format %.3f [get_property [lindex $p1 0] slack]] : "-"}]
  set e1 [expr {[llength $p1] ? [get_full_name [get_property [lindex $p1 0] endpoint]] : ""}]
  set d [get_pins -of_objects $c -filter "lib_pin_name == D"]
  set p2 [find_timing_paths -to $d -path_delay max -group_path_count 20 -endpoint_path_count 1]
  set s2 "-"; set st2 ""
  foreach p $p2 { set sp [get_full_name [get_property $p startpoint]]; if {![string match "*u_operand.g_*register*" $sp]} { set s2 [format %.3f [get_property $p slack]]; set st2 $sp; break } }
  puts "REST $g to_rest $s1 ($e1) from_rest $s2 ($st2)"
}
