# =============================================================================
# hold_buffers.tcl : Hold buffers, their placement and endpoints
# =============================================================================

set report ""
if {[info exists ::env(HOLD_OUT)]} {
    set report $::env(HOLD_OUT)
}

# Stops on a missing input before any result is written
proc stop {reason} {
    if {$::report ne ""} {
        set out [open $::report w]
        puts $out "FAIL: $reason"
        close $out
    }
    puts "FAIL: $reason"
    exit 1
}

if {$report eq ""} {
    stop "HOLD_OUT is not set"
}

# A crash must not leave an older report standing
file mkdir [file dirname $report]
set out [open $report w]
puts $out "FAIL: hold_buffers.tcl did not finish"
close $out

foreach name {HOLD_DB HOLD_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {$::env(HOLD_CORNER) ni {slow fast}} {
    stop "corner $::env(HOLD_CORNER) is neither slow nor fast"
}
set corners $::env(HOLD_CORNER)
source flow/setup.tcl

set database $::env(HOLD_DB)
if {![file isfile $database]} {
    stop "database $database not found"
}
set spef ""
if {[info exists ::env(HOLD_SPEF)]} {
    set spef $::env(HOLD_SPEF)
}
if {$spef ne "" && ![file isfile $spef]} {
    stop "SPEF $spef not found"
}

# The start groups and the operand pattern are read from the register file
# path script, so that both scripts cover the same paths.
set paths_script scripts/regfile_paths.tcl
if {![file isfile $paths_script]} {
    stop "$paths_script not found"
}
set channel [open $paths_script]
set text [read $channel]
close $channel
if {![regexp {\nset start_groups \{\n(.*?)\n\}} $text -> start_groups]
    || ![regexp {\nset operand_pattern +\{([^\n]*)\}} $text -> operand_pattern]
    || [llength $start_groups] == 0 || [llength $start_groups] % 3 != 0} {
    stop "no start groups or operand pattern in $paths_script"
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
    set clocking "propagated clock tree"
} else {
    set clocking "ideal clocks, no tree ($direct_sinks registers on the clock port)"
}

source $::platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set basis "SPEF $spef"
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# repair_timing -hold names every cell it inserts hold<N>. Delay cells under
# any other name are counted apart, because the name is the only record of
# which step placed a cell.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set buffers     {}
set masters     [dict create]
set delay_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
        dict incr masters $master
    } elseif {[string match sg13g2_dly* $master]} {
        dict incr delay_cells $master
    }
}

set failures {}
if {[llength $buffers] == 0} {
    lappend failures "no hold buffer (instance named hold<N>) in the database"
}

# -----------------------------------------------------------------------------
# Regions and grid
# -----------------------------------------------------------------------------

set die      [$block getDieArea]
set die_xmin [expr {double([$die xMin]) / $dbu}]
set die_ymin [expr {double([$die yMin]) / $dbu}]
set die_xmax [expr {double([$die xMax]) / $dbu}]
set die_ymax [expr {double([$die yMax]) / $dbu}]

# SRAM rows from the macro outlines, lower row first
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
}
if {[dict size $rows] != 2} {
    stop "the $sram instances form [dict size $rows] rows, not two"
}
lassign [lsort -integer [dict keys $rows]] lower_bottom upper_bottom
set lower_top [expr {double([dict get $rows $lower_bottom]) / $dbu}]
set upper_top [expr {double([dict get $rows $upper_bottom]) / $dbu}]
set lower_bottom [expr {double($lower_bottom) / $dbu}]
set upper_bottom [expr {double($upper_bottom) / $dbu}]

# The port registers sit within 50 um of their pins on the north edge. The
# band is drawn twice as deep to take in the padding in front of them.
set band_depth 100.0
set regions [list \
    "north port band" [expr {$die_ymax - $band_depth}] $die_ymax \
    "middle logic"    $upper_top                      [expr {$die_ymax - $band_depth}] \
    "upper SRAM row"  $upper_bottom                   $upper_top \
    "channel"         $lower_top                      $upper_bottom \
    "lower SRAM row"  $die_ymin                       $lower_top]

set columns    8
set grid_rows  5
set bin_width  [expr {($die_xmax - $die_xmin) / $columns}]
set bin_height [expr {($die_ymax - $die_ymin) / $grid_rows}]

set bins          [dict create]
set location      [dict create]
set region_counts [dict create]
foreach {region bottom top} $regions {
    dict set region_counts $region 0
}
foreach inst $buffers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [expr {min($columns - 1, max(0, int(($x - $die_xmin) / $bin_width)))}]
    set row    [expr {min($grid_rows - 1, max(0, int(($y - $die_ymin) / $bin_height)))}]
    dict incr bins "$column $row"
    foreach {region bottom top} $regions {
        if {$y >= $bottom && $y <= $top} {
            dict incr region_counts $region
            break
        }
    }
    dict set location [$inst getName] [list $x $y]
}

# -----------------------------------------------------------------------------
# Start and end registers
# -----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}

set start_class [dict create]
set start_lines {}
foreach {class group pattern} $start_groups {
    set count 0
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict lappend start_class $name $class
            incr count
        }
    }
    lappend start_lines [format "  %-8s %-11s %5d  %s" $class $group $count $pattern]
    if {$count == 0} {
        lappend failures "$class start group $group matches no register"
    }
}

set operand_ends [dict create]
foreach cell [get_cells -quiet $operand_pattern] {
    if {![dict exists $registers [get_full_name $cell]]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"] {
        dict set operand_ends [get_full_name $pin] 1
    }
}
lappend start_lines [format "  %-8s %-11s %5d  %s" end operand [dict size $operand_ends] $operand_pattern/D]
if {[dict size $operand_ends] == 0} {
    lappend failures "no operand register D pin found"
}

# -----------------------------------------------------------------------------
# Fanout and fanin of each buffer
# -----------------------------------------------------------------------------

# Endpoints group by name without bit indices, dropping the register's own
# name and keeping at most three levels (u_core.u_regfile.g_entry).
proc group_name {name} {
    regsub {\$.*} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    set levels [lrange [split $name .] 0 end-1]
    if {[llength $levels] == 0} {
        return $name
    }
    return [join [lrange $levels 0 2] .]
}

set kinds {data scan async macro other}
set groups      [dict create]
set group_ends  [dict create]
set group_worst [dict create]
set on_paths    [dict create read {} forward {} other {}]
set untraced    {}
set unreadable  {}
foreach inst $buffers {
    set name [$inst getName]
    set cell [get_cells $name]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]

    # Antenna diodes from global routing have no arcs, so they show up as
    # endpoints and are dropped.
    set ends {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {![$pin is_top_level_port]
            && [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} continue
        lappend ends $pin
    }
    if {[llength $ends] == 0 || [llength $starts] == 0} {
        lappend untraced $name
        continue
    }

    # Endpoint groups
    set served [dict create]
    set operand_end 0
    foreach pin $ends {
        set pin_name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            set group "output ports"
            set kind data
        } else {
            set end_cell [get_cells -of_objects $pin]
            set group [group_name [get_full_name $end_cell]]
            set lib_pin [get_property $pin lib_pin_name]
            if {[get_property $end_cell ref_name] eq $sram} {
                set kind macro
                set group "$group (SRAM)"
            } elseif {$lib_pin eq "D"} {
                set kind data
            } elseif {$lib_pin in {SCD SCE}} {
                set kind scan
            } elseif {$lib_pin in {RESET_B SET_B}} {
                set kind async
            } else {
                set kind other
            }
        }
        dict set served $group $kind 1
        dict set group_ends $group $pin_name 1
        if {[dict exists $operand_ends $pin_name]} {
            set operand_end 1
        }

        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            lappend unreadable $pin_name
        } elseif {abs($slack) < 1e6} {
            if {![dict exists $group_worst $group] || $slack < [dict get $group_worst $group]} {
                dict set group_worst $group $slack
            }
        }
    }
    dict for {group found} $served {
        dict incr groups [list $group total]
        foreach kind [dict keys $found] {
            dict incr groups [list $group $kind]
        }
    }

    # Register file read and forwarding paths
    if {!$operand_end} continue
    set classes {}
    foreach pin $starts {
        if {[$pin is_top_level_port]} continue
        set start_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $start_class $start_name]} {
            lappend classes {*}[dict get $start_class $start_name]
        }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
        set classes other
    }
    foreach class $classes {
        dict lappend on_paths $class $name
    }
}

if {[llength $untraced] > 0} {
    lappend failures "[llength $untraced] hold buffers reach no endpoint or no startpoint"
}
if {[llength $unreadable] > 0} {
    lappend failures "hold slack unreadable on [llength $unreadable] endpoints"
}
set padded [lsort -unique [concat [dict get $on_paths read] [dict get $on_paths forward]]]
foreach class {read forward} {
    set count [llength [dict get $on_paths $class]]
    if {$count > 0} {
        lappend failures "hold buffers on register file $class paths: $count"
    }
}

# Worst hold path through each buffer on those paths
set path_lines {}
set ends [get_pins [dict keys $operand_ends]]
foreach name $padded {
    set classes {}
    foreach class {read forward} {
        if {$name in [dict get $on_paths $class]} {
            lappend classes $class
        }
    }
    set path_ends [find_timing_paths -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
                       -to $ends -path_delay min -corner $corners -group_path_count 1]
    set slack unreadable
    set start ""
    set end ""
    if {[llength $path_ends] > 0} {
        set path_end [lindex $path_ends 0]
        set value [$path_end slack]
        if {[string is double -strict $value] && abs($value) < 1e-6} {
            set slack [format %.3f [expr {$value * 1e9}]]
        }
        set start [get_full_name [[[$path_end path] start_path] pin]]
        set end   [get_full_name [$path_end pin]]
    }
    lassign [dict get $location $name] x y
    lappend path_lines [format "  %-10s %-13s %8.1f %8.1f %9s  %s -> %s" $name [join $classes ,] $x $y $slack $start $end]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report w]
puts $out "hold buffers at the $corners corner, $basis, $clocking"
puts $out "database $database"
puts $out ""
puts $out "Hold buffers are the instances named hold<N> that repair_timing -hold inserts."
puts $out ""
puts $out [format "  %-24s %7s" master buffers]
foreach master [lsort [dict keys $masters]] {
    puts $out [format "  %-24s %7d" $master [dict get $masters $master]]
}
puts $out [format "  %-24s %7d" total [llength $buffers]]
dict for {master count} $delay_cells {
    puts $out [format "  %-24s %7d  under other names" $master $count]
}

puts $out ""
puts $out [format "Buffers by region (north port band %.0f um deep)" $band_depth]
puts $out ""
puts $out [format "  %-16s %8s %8s %7s" region "y from" "y to" buffers]
foreach {region bottom top} $regions {
    puts $out [format "  %-16s %8.1f %8.1f %7d" $region $bottom $top [dict get $region_counts $region]]
}

puts $out ""
puts $out [format "Buffers by bin of %.0f x %.0f um, north row first" $bin_width $bin_height]
puts $out ""
set header [format "  %-8s" "y \\ x"]
for {set column 0} {$column < $columns} {incr column} {
    append header [format " %6.0f" [expr {$die_xmin + $column * $bin_width}]]
}
puts $out $header
for {set row [expr {$grid_rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "  %-8.0f" [expr {$die_ymin + $row * $bin_height}]]
    for {set column 0} {$column < $columns} {incr column} {
        set count 0
        if {[dict exists $bins "$column $row"]} {
            set count [dict get $bins "$column $row"]
        }
        append line [format " %6d" $count]
    }
    puts $out $line
}

puts $out ""
puts $out "Endpoint groups in the buffers' fanout. A buffer counts once in each group it"
puts $out "reaches and once in each pin kind there (data is D or an output port, scan"
puts $out "is SCD or SCE, async is RESET_B or SET_B). The hold slack is the worst over"
puts $out "the group's endpoints in that fanout."
puts $out ""
puts $out [format "  %-36s %7s %5s %5s %5s %5s %5s %9s %10s" group buffers data scan async macro other endpoints "hold ns"]
set group_rows {}
dict for {key count} $groups {
    if {[lindex $key 1] eq "total"} {
        lappend group_rows [list $count [lindex $key 0]]
    }
}
foreach entry [lsort -integer -decreasing -index 0 $group_rows] {
    set group [lindex $entry 1]
    set line [format "  %-36s %7d" $group [lindex $entry 0]]
    foreach kind $kinds {
        set count 0
        if {[dict exists $groups [list $group $kind]]} {
            set count [dict get $groups [list $group $kind]]
        }
        append line [format " %5d" $count]
    }
    append line [format " %9d" [dict size [dict get $group_ends $group]]]
    if {[dict exists $group_worst $group]} {
        append line [format " %10.3f" [dict get $group_worst $group]]
    } else {
        append line [format " %10s" -]
    }
    puts $out $line
}

puts $out ""
puts $out "Start and end registers of the register file paths"
puts $out ""
puts $out [join $start_lines "\n"]
puts $out ""
puts $out "Buffers on paths to the operand register D pins"
puts $out ""
puts $out [format "  %-8s %7s" class buffers]
foreach class {read forward} {
    puts $out [format "  %-8s %7d" $class [llength [dict get $on_paths $class]]]
}
puts $out [format "  %-8s %7d  from other starts only, not checked" other [llength [dict get $on_paths other]]]
if {[llength $path_lines] > 0} {
    puts $out ""
    puts $out [format "  %-10s %-13s %8s %8s %9s  %s" buffer class "x um" "y um" "hold ns" "worst path"]
    puts $out [join $path_lines "\n"]
}
if {[llength $untraced] > 0} {
    puts $out ""
    puts $out "Buffers reaching no endpoint or no startpoint: [join [lrange $untraced 0 19] { }]"
}
if {[llength $unreadable] > 0} {
    puts $out ""
    puts $out "Endpoints with unreadable hold slack: [join [lrange $unreadable 0 19] { }]"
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
