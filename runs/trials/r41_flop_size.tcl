# =============================================================================
# r41_flop_size.tcl : What-if of larger ALU-copy flip-flops on a routed block
# =============================================================================
#
# Run from a build repository root (runs/r37_r42_setup_closure.rst, section 4):
#   FLOW_BUILD=build/flow THREADS=4 openroad -exit -no_init runs/trials/r41_flop_size.tcl

set corners slow
source flow/setup.tcl
read_db build/flow/9_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef build/flow/views/vdp_slow.spef
proc loopworst {} {
  set ops [get_cells u_core.u_operand.g_register*.u_register.q*]
  set d [get_pins -of_objects [get_cells u_core.u_operand.g_*register*.u_register.q*] -filter "lib_pin_name == D"]
  set p [lindex [find_timing_paths -from $ops -to $d -path_delay max -group_path_count 1] 0]
  return [format "loop %.3f  block %.3f  tns %.2f" [get_property $p slack] [worst_slack -max] [total_negative_slack -max]]
}
puts "WHATIF before: [loopworst]"
set n 0; set n1 0
foreach c [get_cells u_core.u_operand.g_register*.u_register.q*] {
  if {[get_property $c ref_name] eq "sg13g2_sdfrbpq_1"} { replace_cell $c sg13g2_sdfrbpq_2; incr n } else { incr n1 }
}
puts "WHATIF swapped $n ALU-copy flops to sdfrbpq_2 ($n1 already other)"
puts "WHATIF after: [loopworst]"
