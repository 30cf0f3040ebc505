# =============================================================================
# clock_tree_report.tcl : Skew and insertion delay of the clock tree
# =============================================================================
#
# Reads one database at one corner and measures the rising clock arrival at
# every edge-triggered register clock pin and every SRAM clock pin. Skew is
# the spread of those arrivals, insertion delay the latest one. The clock
# gates' own clock pins are not sinks and are left out.
#
# Environment:
#   TREE_DB        database to read
#   TREE_CORNER    slow, typ or fast (one corner per session)
#   TREE_SPEF      optional SPEF of that corner; without it the placement
#                  estimate is used
#   TREE_OUT       report file
#   TREE_SKEW_NS   skew limit (default 0.6)
#   TREE_INSERT_NS insertion delay limit (default 2.7)
#   TREE_GROUP_NS  limit on the spread of the operand register groups' mean
#                  arrivals (default 0.20)
#
# Exits with status 1 when a limit is missed, when no sink is found, when a
# sink has no clock arrival, or when an operand register group is missing.

set corners $::env(TREE_CORNER)
source scripts/report_corner.tcl

set skew_limit   [expr {[info exists ::env(TREE_SKEW_NS)] ? $::env(TREE_SKEW_NS) : 0.6}]
set insert_limit [expr {[info exists ::env(TREE_INSERT_NS)] ? $::env(TREE_INSERT_NS) : 2.7}]
set group_limit  [expr {[info exists ::env(TREE_GROUP_NS)] ? $::env(TREE_GROUP_NS) : 0.20}]

read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    set basis "SPEF $::env(TREE_SPEF)"
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
set macro_sinks 0
foreach inst [get_cells -quiet -filter "ref_name == $sram" *] {
    lappend sinks [get_pins [get_full_name $inst]/A_CLK]
    incr macro_sinks
}

set arrivals {}
set missing {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

# Operand register groups, the ALU copy and the units' copy of each slot
set group_means {}
set group_missing {}
for {set slot 0} {$slot < 4} {incr slot} {
    foreach {kind instance} {alu g_register unit g_unit_register} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet u_core.u_operand.$instance\[$slot\].u_register.q\[*\]*] \
                      -filter "lib_pin_name == CLK"]
        set values {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend values $arrival
            }
        }
        if {[llength $values] != 64} {
            lappend group_missing "$kind$slot ([llength $values] of 64 clock arrivals)"
            continue
        }
        lappend group_means [list $kind$slot [expr {[tcl::mathop::+ {*}$values] / 64.0}]]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failures {}
if {[llength $arrivals] == 0} {
    lappend failures "no clock sink found"
}
if {$macro_sinks != 6} {
    lappend failures "expected 6 SRAM clock pins, found $macro_sinks"
}
if {[llength $missing] > 0} {
    lappend failures "[llength $missing] sinks have no clock arrival"
}
if {[llength $group_missing] > 0} {
    lappend failures "operand register groups incomplete: [join $group_missing {, }]"
}

set out [open $::env(TREE_OUT) w]
puts $out "clock tree at the $corners corner, $basis"
puts $out "database $::env(TREE_DB)"
if {[llength $arrivals] > 0} {
    set earliest [lindex $arrivals 0 0]
    set latest   [lindex $arrivals end 0]
    set skew     [expr {$latest - $earliest}]
    puts $out [format "sinks       %d (%d SRAM clock pins)" [llength $arrivals] $macro_sinks]
    puts $out [format "earliest    %.3f ns  %s" $earliest [lindex $arrivals 0 1]]
    puts $out [format "latest      %.3f ns  %s" $latest [lindex $arrivals end 1]]
    puts $out [format "skew        %.3f ns (limit %.3f)" $skew $skew_limit]
    puts $out [format "insertion   %.3f ns (limit %.3f)" $latest $insert_limit]
    foreach pin [get_cells -quiet -filter "ref_name == $sram" *] {
        set name [get_full_name $pin]/A_CLK
        puts $out [format "sram        %.3f ns  %s" [get_property [get_pins $name] arrival_max_rise] $name]
    }
    if {[llength $group_means] > 0} {
        set sorted [lsort -real -index 1 $group_means]
        set group_spread [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
        puts $out [format "operand groups, mean arrival (ns): %s" \
            [join [lmap entry $group_means {format "%s %.3f" {*}$entry}] ", "]]
        puts $out [format "group spread %.3f ns (limit %.3f)" $group_spread $group_limit]
        if {$group_spread > $group_limit} {
            lappend failures [format "operand group spread %.3f ns over %.3f ns" $group_spread $group_limit]
        }
    }
    # Arrival histogram in 0.1 ns bins
    set bins [dict create]
    foreach entry $arrivals {
        dict incr bins [expr {int(floor([lindex $entry 0] * 10.0))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $out [format "  %.1f-%.1f ns  %5d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [dict get $bins $bin]]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
    }
    if {$latest > $insert_limit} {
        lappend failures [format "insertion delay %.3f ns over %.3f ns" $latest $insert_limit]
    }
}
foreach name [lrange $missing 0 19] {
    puts $out "no arrival  $name"
}
if {[llength $failures] > 0} {
    puts $out "FAIL: [join $failures {; }]"
} else {
    puts $out "PASS"
}
close $out
puts [exec cat $::env(TREE_OUT)]
exit [expr {[llength $failures] > 0 ? 1 : 0}]
