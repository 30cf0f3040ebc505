# =============================================================================
# r40_inverted_leg.tcl : Inverted and true E1 legs of the worst loop paths
# =============================================================================
#
# Trial measurement (runs/r37_r42_setup_closure.rst). From a build repository root:
#   DB=<odb> [SPEF=<slow SPEF>] FLOW_BUILD=build/flow THREADS=4 openroad -exit -no_init runs/trials/r40_inverted_leg.tcl

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
scale_wire_rc
estimate_parasitics -placement
# For each inverter whose input is driven (directly or via one buffer) from an ALU-result fanout net inside the loop:
# take the worst loop path, walk it, find an inv_* stage, then compare worst slack through the inverter vs through the sibling loads.
set ops {}
for {set s 0} {$s < 4} {incr s} { lappend ops {*}[get_cells u_core.u_operand.g_register\[$s\].u_register.q\[*\]*] }
set d [get_pins -of_objects [concat $ops [get_cells u_core.u_operand.g_unit_register*.u_register.q*]] -filter "lib_pin_name == D"]
set paths [find_timing_paths -from $ops -to $d -path_delay max -group_path_count 600 -endpoint_path_count 1 -sort_by_slack]
set seen [dict create]
foreach p $paths {
  set pins [get_property $p points]
  foreach pt $pins {
    set pin [get_property $pt pin]
    set c [get_cells -of_objects $pin]
    if {[string match "sg13g2_inv_*" [get_property $c ref_name]] && [get_property $pin direction] eq "output"} {
      set in [get_pins -of_objects $c -filter "direction == input"]
      set net [get_nets -of_objects $in]
      set drv [get_pins -of_objects $net -filter "direction == output"]
      if {[dict exists $seen [get_full_name $net]]} break
      dict set seen [get_full_name $net] 1
      set inv_slack [get_property [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0] slack]
      set worst_true 1e9
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $load] eq [get_full_name $in]} continue
        set q [find_timing_paths -through $load -to $d -path_delay max -group_path_count 1]
        if {[llength $q]} { set sl [get_property [lindex $q 0] slack]; if {$sl < $worst_true} {set worst_true $sl} }
      }
      puts [format "LEG net %-30s driver %-22s loads %2d inverted %.3f true %.3f" [get_full_name $net] [get_property [get_cells -of_objects $drv] ref_name] [llength [get_pins -of_objects $net -filter "direction == input"]] $inv_slack $worst_true]
      break
    }
  }
}
