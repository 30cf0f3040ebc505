# =============================================================================
# wire_caps.tcl : Wire capacitance of the critical nets under three models
# =============================================================================
#
# Trial script (runs/r25_r32_closure_trials.rst, section 2). For the nets
# driven along the 200 worst setup paths of a routed database it writes the
# wire capacitance (fF) seen at the slow corner with the placement estimate,
# the global-route estimate and a SPEF, one net per line.
#
#   DB=<routed odb> SPEF=<slow SPEF> OUT=<file> FLOW_BUILD=build/flow THREADS=2 \
#       openroad -exit -no_init runs/trials/wire_caps.tcl
#
# The global-route estimate needs the database's global routes (a 7_groute
# or later stage). Run from the repository root.

set corners slow
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
scale_wire_rc

estimate_parasitics -placement
set nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
}
if {[dict size $nets] == 0} {
    error "wire_caps: no net found on the worst paths"
}
puts "wire_caps: [dict size $nets] nets"

proc wire_caps {names} {
    set caps {}
    foreach name $names {
        lappend caps [format %.2f [expr {[[sta::find_net $name] wire_capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    return $caps
}
set names     [dict keys $nets]
set placement [wire_caps $names]
estimate_parasitics -global_routing
set routed    [wire_caps $names]
read_spef $::env(SPEF)
set extracted [wire_caps $names]

set out [open $::env(OUT) w]
puts $out "# net placement_fF global_route_fF spef_fF"
foreach name $names a $placement b $routed c $extracted {
    puts $out "$name $a $b $c"
}
close $out
