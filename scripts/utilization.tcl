# =============================================================================
# utilization.tcl : Placed utilization against its bound
# =============================================================================

set database $::env(UTIL_DB)
set report   $::env(UTIL_OUT)
set bound    $::env(UTIL_MAX_PCT)
set sram     RM_IHPSG13_1P_256x32_c2_bm_bist

set failures {}
if {![string is double -strict $bound]} {
    lappend failures "bound '$bound' is not a number"
}
if {![file isfile $database]} {
    lappend failures "database $database not found"
}
if {[llength $failures] > 0} {
    set out [open $report w]
    puts $out "FAIL: [join $failures {; }]"
    close $out
    puts "FAIL: [join $failures {; }]"
    exit 1
}
read_db $database

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells      0
set cell_area  0.0
set fillers    0
set macros     0
set macro_area 0.0
set srams      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram} {
            incr srams
        }
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        incr fillers
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set rows      [llength [$block getRows]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

if {$core_area <= 0.0} {
    lappend failures "database has no core area"
}
if {$rows == 0} {
    lappend failures "database has no rows"
}
if {$srams != 6} {
    lappend failures "$srams SRAMs, not six"
}

set out [open $report w]
puts $out "utilization of $database"
puts $out [format "cells           %9d" $cells]
puts $out [format "fill and decap  %9d  (left out)" $fillers]
puts $out [format "cell area       %9.0f um2" $cell_area]
puts $out [format "macros          %9d  (%d %s)" $macros $srams $sram]
puts $out [format "macro area      %9.0f um2" $macro_area]
puts $out [format "core area       %9.0f um2  (%.1f x %.1f um, %d rows)" $core_area \
               [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $rows]
if {$core_area > 0.0} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts $out [format "utilization     %9.2f %%  (bound %.2f %%)" $utilization $bound]
    if {$utilization > $bound} {
        lappend failures [format "utilization %.2f %% above %.2f %%" $utilization $bound]
    }
}
if {[llength $failures] > 0} {
    puts $out "FAIL: [join $failures {; }]"
} else {
    puts $out "PASS"
}
close $out
puts [exec cat $report]
exit [expr {[llength $failures] > 0 ? 1 : 0}]
