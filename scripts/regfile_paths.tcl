# =============================================================================
# regfile_paths.tcl : Register file read and forwarding slack
# =============================================================================

set corners $::env(PATHS_CORNER)
source scripts/report_corner.tcl

set database $::env(PATHS_DB)
set report   $::env(PATHS_OUT)

if {![file isfile $database]} {
    set out [open $report w]
    puts $out "FAIL: database $database not found"
    close $out
    puts "FAIL: database $database not found"
    exit 1
}
read_db $database

# -----------------------------------------------------------------------------
# Clocks and parasitics
# -----------------------------------------------------------------------------

# A database without a clock tree still has the clock port wired straight to
# the register clock pins. Clocks then stay ideal, as in the placement stage.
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
    set clocking "propagated clock tree"
} else {
    set clocking "ideal clocks, no tree ($direct_sinks registers on the clock port)"
}

source $::platform_dir/setRC.tcl
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set basis "SPEF $::env(PATHS_SPEF)"
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------

# Both classes end at the D pins of the operand registers (A and B of each
# slot), the ALU copy and the unit copy alike. Scan inputs are left out
# because the chain order sets those paths.
set operand_pattern {u_core.u_operand.g_*register[*].u_register.q[*]*}

# Forwarding starts at every register that one of the twelve results is
# computed from, its write tag included. The E1 ALU result comes straight from
# the operand registers and the E1 control word, so the ALU loop is in here.
set start_groups {
    read     entry        {u_core.u_regfile.g_entry[*].u_entry.value[*]*}
    forward  e1_operand   {u_core.u_operand.g_register[*].u_register.q[*]*}
    forward  e1_control   {u_core.g_e1[*].g_*_slot.u_register.q[*]*}
    forward  e1_write     {u_core.e1_write[*]*}
    forward  e2_result    {u_core.g_e2[*].g_*_slot.u_register.q[*]*}
    forward  e2_shifter   {u_core.g_shift[*].u_shifter.e2_result[*]*}
    forward  e2_write     {u_core.e2_write[*]*}
    forward  e3_result    {u_core.g_e3[*].u_register.q[*]*}
    forward  e3_mac       {u_core.g_mac[*].u_mac.e3_result[*]*}
    forward  e3_capture   {u_scratchpad.g_capture[*].word[*]*}
    forward  e3_hold      {u_scratchpad.hold[*]*}
    forward  e3_align     {u_scratchpad.e3_*}
    forward  e3_write     {u_core.e3_forward[*]*}
}

# Start and end registers
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}

proc match_registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $::registers [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

set failures {}
set lines    {}
set starts   [dict create read {} forward {}]
foreach {class group pattern} $start_groups {
    set cells [match_registers $pattern]
    lappend lines [format "  %-8s %-11s %5d  %s" $class $group [llength $cells] $pattern]
    if {[llength $cells] == 0} {
        lappend failures "$class start group $group matches no register"
    }
    dict lappend starts $class {*}$cells
}

set operand_cells [match_registers $operand_pattern]
set ends [get_pins -quiet -of_objects $operand_cells -filter "lib_pin_name == D"]
lappend lines [format "  %-8s %-11s %5d  %s" end operand [llength $ends] $operand_pattern/D]
if {[llength $ends] == 0} {
    lappend failures "no operand register D pin found"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Worst path to each endpoint
proc measure {from to check} {
    set path_ends [find_timing_paths -from $from -to $to -path_delay $check -corner $::corners \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set failing 0
    set start ""
    set end ""
    foreach path_end $path_ends {
        # An unconstrained path reports a slack of about 1e30 s
        set slack [$path_end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
            return [list [llength $path_ends] $failing unreadable "" ""]
        }
        set slack [expr {$slack * 1e9}]
        if {$slack < 0.0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [[[$path_end path] start_path] pin]
            set end   [$path_end pin]
        }
    }
    return [list [llength $path_ends] $failing $worst $start $end]
}

# Classes by check
set summary {}
set details {}
foreach class {read forward} {
    foreach {check direction} {setup max hold min} {
        set from [dict get $starts $class]
        if {[llength $from] == 0 || [llength $ends] == 0} {
            lappend summary [format "  %-8s %-6s %10s" $class $check "no path"]
            lappend failures "$class $check has no start or end register"
            continue
        }
        lassign [measure $from $ends $direction] count failing worst start end
        if {$count == 0} {
            lappend summary [format "  %-8s %-6s %10s" $class $check "no path"]
            lappend failures "$class $check matches no path"
            continue
        }
        if {$worst eq "unreadable"} {
            lappend summary [format "  %-8s %-6s %10s %9d" $class $check unreadable $count]
            lappend failures "$class $check slack cannot be read"
            continue
        }
        lappend summary [format "  %-8s %-6s %10.3f %9d %8d" $class $check $worst $count $failing]
        lappend summary [format "  %-15s start  %s" "" [get_full_name $start]]
        lappend summary [format "  %-15s end    %s" "" [get_full_name $end]]
        if {$worst < 0.0} {
            lappend failures [format "%s %s slack %.3f ns on %d endpoints" $class $check $worst $failing]
        }

        # Worst path listing
        sta::redirect_string_begin
        report_checks -from [get_cells -of_objects $start] -to $end -path_delay $direction \
            -corner $::corners -digits 3
        lappend details "$class $check" [sta::redirect_string_end]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set rule [string repeat - 77]
set out [open $report w]
puts $out "register file paths at the $corners corner, $basis, $clocking"
puts $out "database $database"
puts $out ""
puts $out "start and end registers"
puts $out [join $lines "\n"]
puts $out ""
puts $out [format "  %-8s %-6s %10s %9s %8s" class check "worst ns" endpoints failing]
puts $out [join $summary "\n"]
foreach {title text} $details {
    puts $out ""
    puts $out "# $rule"
    puts $out "# Worst $title path"
    puts $out "# $rule"
    puts $out [string trimright $text]
}
puts $out ""
if {[llength $failures] > 0} {
    puts $out "FAIL: [join $failures {; }]"
} else {
    puts $out "PASS"
}
close $out

puts [exec cat $report]
exit [expr {[llength $failures] > 0 ? 1 : 0}]
