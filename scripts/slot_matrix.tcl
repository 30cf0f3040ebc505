# =============================================================================
# slot_matrix.tcl : Forwarding loop slack by slot and the operand clock groups
# =============================================================================
#
# Reads one database at the slow corner and writes:
#   - each operand register group's clock arrival (the ALU copy and the
#     units' copy of each slot): its clock gate's clock pin and the
#     earliest, mean and latest register clock pin;
#   - the worst setup slack from each group's registers to each group's D
#     pins, where such a path exists;
#   - the worst loop path with its clock paths expanded, which shows the
#     clock reconvergence pessimism credit;
#   - the worst path from the E3 aligner selects and from the IN register
#     (the bundle) to the operand registers.
#
# Environment:
#   MATRIX_DB    database to read
#   MATRIX_SPEF  optional slow-corner SPEF; without it the placement estimate
#   MATRIX_OUT   report file
#
# Exits with status 1 when a group is missing or incomplete, when a clock
# pin has no arrival, or when no loop path is found.

set corners slow
source flow/setup.tcl

set report $::env(MATRIX_OUT)
proc fail {message} {
    set out [open $::report w]
    puts $out "FAIL: $message"
    close $out
    puts "FAIL: $message"
    exit 1
}

if {![file isfile $::env(MATRIX_DB)]} {
    fail "database $::env(MATRIX_DB) not found"
}
read_db $::env(MATRIX_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
if {[info exists ::env(MATRIX_SPEF)] && $::env(MATRIX_SPEF) ne ""} {
    if {![file isfile $::env(MATRIX_SPEF)]} {
        fail "parasitics $::env(MATRIX_SPEF) not found"
    }
    read_spef $::env(MATRIX_SPEF)
    set basis "SPEF $::env(MATRIX_SPEF)"
} else {
    scale_wire_rc
    estimate_parasitics -placement
    set basis "placement estimate, wire scale $::wire_scale"
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set groups {}
set cells [dict create]
for {set slot 0} {$slot < 4} {incr slot} {
    foreach {kind instance} [list alu g_register unit g_unit_register] {
        set group $kind$slot
        set registers [get_cells -quiet u_core.u_operand.$instance\[$slot\].u_register.q\[*\]*]
        if {[llength $registers] != 64} {
            fail "group $group has [llength $registers] registers, not 64"
        }
        set gate [get_cells -quiet u_core.u_operand.$instance\[$slot\].u_register.u_gate.u_gate]
        if {[llength $gate] != 1} {
            fail "group $group has no clock gate"
        }
        lappend groups $group
        dict set cells $group $registers
        dict set gates $group $gate
    }
}

set out [open $report w]
puts $out "forwarding loop by slot at the slow corner, $basis"
puts $out "database $::env(MATRIX_DB)"
puts $out ""
puts $out "Clock arrival of each operand register group (ns)"
puts $out [format "  %-6s %8s %8s %8s %8s   %s" group gate earliest mean latest "gate driver net"]
set means [dict create]
foreach group $groups {
    set gate [dict get $gates $group]
    set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set values {}
    foreach pin [get_pins -of_objects [dict get $cells $group] -filter "lib_pin_name == CLK"] {
        lappend values [arrival $pin]
    }
    if {[llength $values] != 64} {
        fail "group $group has [llength $values] register clock pins, not 64"
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts $out [format "  %-6s %8.3f %8.3f %8.3f %8.3f   %s" $group [arrival $gate_clock] \
        [lindex $values 0] $mean [lindex $values end] [get_full_name [get_nets -of_objects $gate_clock]]]
}
set spread_groups {}
foreach group $groups {
    lappend spread_groups [dict get $means $group]
}
set spread_groups [lsort -real $spread_groups]
puts $out [format "  spread of the group means %.3f ns" [expr {[lindex $spread_groups end] - [lindex $spread_groups 0]}]]

# -----------------------------------------------------------------------------
# Slack matrix
# -----------------------------------------------------------------------------

puts $out ""
puts $out "Worst setup slack from the row group's registers to the column group's D pins (ns, - : no path)"
set line [format "  %-6s" "from"]
foreach group $groups {
    append line [format " %7s" $group]
}
puts $out $line
set d_pins [dict create]
foreach group $groups {
    dict set d_pins $group [get_pins -of_objects [dict get $cells $group] -filter "lib_pin_name == D"]
}
set worst ""
set worst_slack 1e9
foreach from $groups {
    set line [format "  %-6s" $from]
    foreach to $groups {
        set paths [find_timing_paths -from [dict get $cells $from] -to [dict get $d_pins $to] \
                       -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            append line [format " %7s" -]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format " %7.3f" $slack]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst [list $from $to]
        }
    }
    puts $out $line
}
if {$worst eq ""} {
    fail "no path between operand register groups"
}

# Slack summed around each cycle of two ALU-copy groups: the arrivals of the
# groups cancel in it, so it bounds what clock arrivals alone can reach.
puts $out ""
puts $out "Two-group cycles of the ALU copies: slack there and back, and half of it (ns)"
for {set a 0} {$a < 4} {incr a} {
    for {set b [expr {$a + 1}]} {$b < 4} {incr b} {
        set there [get_property [lindex [find_timing_paths -from [dict get $cells alu$a] \
            -to [dict get $d_pins alu$b] -path_delay max -group_path_count 1] 0] slack]
        set back [get_property [lindex [find_timing_paths -from [dict get $cells alu$b] \
            -to [dict get $d_pins alu$a] -path_delay max -group_path_count 1] 0] slack]
        puts $out [format "  alu%d <-> alu%d  %7.3f %7.3f  sum %7.3f  per step %7.3f" $a $b $there $back \
            [expr {$there + $back}] [expr {($there + $back) / 2.0}]]
    }
}
close $out

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

proc path_report {title from to} {
    set out [open $::report a]
    puts $out ""
    puts $out "=== $title"
    close $out
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::report
}

lassign $worst from to
path_report "worst loop path, $from to $to" [dict get $cells $from] [dict get $d_pins $to]

set all_d {}
foreach group $groups {
    lappend all_d {*}[dict get $d_pins $group]
}
set aligner [get_cells -quiet u_scratchpad.e3_*]
if {[llength $aligner] == 0} {
    fail "no E3 aligner select register found"
}
path_report "worst aligner path, E3 selects to the operand registers" $aligner $all_d
set bundle [concat [get_cells -quiet u_core.g_in*.u_register.q*] [get_cells -quiet u_core.g_match_index*.u_register.q*]]
if {[llength $bundle] == 0} {
    fail "no IN register found"
}
path_report "worst bundle path, IN register to the operand registers" $bundle $all_d

puts [exec head -40 $report]
