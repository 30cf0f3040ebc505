# =============================================================================
# loop_report.tcl : Forwarding loop paths and cell spread
# =============================================================================

set corners $::env(LOOP_CORNER)
source flow/setup.tcl

set database $::env(LOOP_DB)
set report   $::env(LOOP_OUT)
set members  $::env(LOOP_CELLS)
set count    [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 50}]

proc fail {message} {
    set out [open $::report w]
    puts $out "FAIL: $message"
    close $out
    puts "FAIL: $message"
    exit 1
}

if {![file isfile $database]} {
    fail "database $database not found"
}
read_db $database

# -----------------------------------------------------------------------------
# Clocks and parasitics
# -----------------------------------------------------------------------------

set clock_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
set direct_sinks 0
foreach pin [get_pins -of_objects $clock_net] {
    if {[get_property $pin is_register_clock]} {
        incr direct_sinks
    }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $::platform_dir/setRC.tcl
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
    if {![file isfile $::env(LOOP_SPEF)]} {
        fail "parasitics $::env(LOOP_SPEF) not found"
    }
    read_spef $::env(LOOP_SPEF)
    set basis "SPEF $::env(LOOP_SPEF)"
} else {
    scale_wire_rc
    estimate_parasitics -placement
    set basis "placement estimate, wire scale $::wire_scale"
}

# -----------------------------------------------------------------------------
# Loop registers and cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slot_registers {}
set slot_q {}
set slot_d {}
for {set slot 0} {$slot < 4} {incr slot} {
    set cells [get_cells -quiet u_core.u_operand.g_register\[$slot\].u_register.q\[*\]*]
    if {[llength $cells] != 64} {
        fail "slot $slot has [llength $cells] operand registers, not 64"
    }
    lappend slot_registers $cells
    lappend slot_q [get_pins -of_objects $cells -filter "direction == output"]
    lappend slot_d [get_pins -of_objects $cells -filter "lib_pin_name == D"]
}
set all_q [concat {*}$slot_q]
set all_d [concat {*}$slot_d]

proc name_set {cells} {
    set names [dict create]
    foreach cell $cells {
        if {![regexp {^sg13g2_(s?df|dl|s?lgcp)} [get_property $cell ref_name]]} {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

# The loop holds every cell between an operand register output and an
# operand register input. An ALU's cells are those reached from its own slot
# alone; cells reached from two or more slots form the forwarding muxes.
set into_d [name_set [get_fanin -to $all_d -flat -only_cells]]
set reached {}
for {set slot 0} {$slot < 4} {incr slot} {
    set names [dict create]
    dict for {name -} [name_set [get_fanout -from [lindex $slot_q $slot] -flat -only_cells]] {
        if {[dict exists $into_d $name]} {
            dict set names $name 1
        }
    }
    lappend reached $names
}

set groups [dict create]
set alu_names [dict create]
for {set slot 0} {$slot < 4} {incr slot} {
    set own {}
    dict for {name -} [lindex $reached $slot] {
        set shared 0
        for {set other 0} {$other < 4} {incr other} {
            if {$other != $slot && [dict exists [lindex $reached $other] $name]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            lappend own $name
            dict set alu_names $name 1
        }
    }
    dict set groups alu$slot $own
}

set mux_names [dict create]
foreach names $reached {
    dict for {name -} $names {
        if {![dict exists $alu_names $name]} {
            dict set mux_names $name 1
        }
    }
}
for {set slot 0} {$slot < 4} {incr slot} {
    set mine {}
    foreach cell [get_fanin -to [lindex $slot_d $slot] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $mux_names $name]} {
            lappend mine $name
        }
    }
    dict set groups mux$slot $mine
    set registers {}
    foreach cell [lindex $slot_registers $slot] {
        lappend registers [get_full_name $cell]
    }
    dict set groups operand$slot $registers
}

set entries {}
foreach cell [get_cells -quiet u_core.u_regfile.g_entry\[*\].u_entry.value\[*\]*] {
    lappend entries [get_full_name $cell]
}
if {[llength $entries] == 0} {
    fail "no register file entry register found"
}
dict set groups regfile $entries

# -----------------------------------------------------------------------------
# Spread of each group
# -----------------------------------------------------------------------------

set spread {}
set out [open $members w]
dict for {group names} $groups {
    if {[llength $names] == 0} {
        fail "group $group holds no cell"
    }
    set area 0.0
    set xs {}
    set ys {}
    foreach name $names {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $out "$group $name"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set last [expr {[llength $xs] - 1}]
    set low  [expr {int($last * 0.05)}]
    set high [expr {int($last * 0.95)}]
    lappend spread [format "  %-9s %6d %10.0f   %6.0f %6.0f %6.0f %6.0f   %6.0f %6.0f %6.0f %6.0f" \
        $group [llength $names] $area \
        [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
        [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
close $out

# -----------------------------------------------------------------------------
# Worst loop paths, stage by stage
# -----------------------------------------------------------------------------

set ends [find_timing_paths -from [concat {*}$slot_registers] -to $all_d -path_delay max -corner $corners \
              -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    fail "no loop path found"
}

# Each output pin row of report_checks gives the stage's fanout, net load,
# and cell delay; the input pin row after it gives the wire delay.
# Path ends are read first, because each report_checks frees them.
set path_list {}
foreach path_end $ends {
    lappend path_list [list [expr {[$path_end slack] * 1e9}] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}

set stage_lines {}
set totals [dict create cell 0.0 wire 0.0 stages 0 paths 0]
set worst [lindex $path_list 0 0]
foreach path $path_list {
    lassign $path slack start end
    sta::redirect_string_begin
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -corner $corners \
        -fields {cap slew fanout input_pins} -digits 3
    set text [sta::redirect_string_end]

    lappend stage_lines [format "path %.3f ns  %s -> %s" $slack $start $end]
    set in_data 0
    set pending ""
    foreach line [split $text "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {clock network delay} $line]} {
            set in_data 1
            continue
        }
        if {!$in_data || [llength $fields] < 4} {
            continue
        }
        set master [string trim [lindex $fields end] ()]
        set pin    [lindex $fields end-1]
        if {[llength $fields] == 8} {
            lassign $fields fanout cap slew delay time
            set pending [list $pin $master $fanout $cap $slew $delay]
            dict set totals cell [expr {[dict get $totals cell] + $delay}]
            dict incr totals stages
        } elseif {[llength $fields] == 6 && $pending ne ""} {
            lassign $fields slew delay
            lassign $pending out_pin out_master fanout cap out_slew cell_delay
            lappend stage_lines [format "  %-24s %3d %7.1f %6.3f %6.3f %6.3f  %s" \
                $out_master $fanout [expr {$cap * 1000.0}] $out_slew $cell_delay $delay $out_pin]
            dict set totals wire [expr {[dict get $totals wire] + $delay}]
            set pending ""
        }
    }
    dict incr totals paths
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report w]
puts $out "forwarding loop at the $corners corner, $basis"
puts $out "database $database"
puts $out ""
puts $out "cell spread (um): all cells, then the middle 90%"
puts $out [format "  %-9s %6s %10s   %6s %6s %6s %6s   %6s %6s %6s %6s" group cells "area um2" \
    xmin ymin xmax ymax x5 y5 x95 y95]
puts $out [join $spread "\n"]
puts $out ""
set paths [dict get $totals paths]
puts $out [format "worst %d loop paths, one per endpoint: worst slack %.3f ns" $paths $worst]
puts $out [format "  mean per path: %.2f stages, cell delay %.3f ns, wire delay %.3f ns" \
    [expr {double([dict get $totals stages]) / $paths}] \
    [expr {[dict get $totals cell] / $paths}] [expr {[dict get $totals wire] / $paths}]]
puts $out ""
puts $out [format "  %-24s %3s %7s %6s %6s %6s  %s" cell fan "cap fF" slew delay wire "output pin"]
puts $out [join $stage_lines "\n"]
close $out

puts [exec head -40 $report]
