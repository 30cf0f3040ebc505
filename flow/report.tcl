# =============================================================================
# report.tcl : Stage summary of area, timing and constraints
# =============================================================================

proc report_stage {stage} {
    global build
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set cell_area  0.0
    set cells      0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set out [open $build/reports/$stage.txt w]
    puts $out [format "cells        %d" $cells]
    puts $out [format "cell area    %.0f um2" $cell_area]
    puts $out [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach corner $::corners {
        puts $out [format "%-12s setup %.3f ns, hold %.3f ns, setup tns %.2f ns" $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
            [total_negative_slack -corner $corner -max]]
    }
    if {"slow" in $::corners} {
        puts $out "worst setup paths, slow corner"
        set paths {}
        foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 5 -sort_by_slack] {
            lappend paths [list [expr {[$end slack] * 1e9}] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        }
        foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
            puts $out [format "  %7.3f  %s -> %s" {*}$path]
        }
    }
    close $out
    puts [exec cat $build/reports/$stage.txt]

    foreach corner $::corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} > $build/reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} > $build/reports/${stage}_hold_$corner.rpt
    }
    check_setup -verbose > $build/reports/${stage}_check_setup.txt

    # OpenSTA lists an input bounded only by set_max_delay (the control
    # reset into its synchronizer) as unconstrained, so an endpoint counts
    # here only when no timed path reaches it at all.
    check_setup -verbose -unconstrained_endpoints > $build/reports/${stage}_endpoints.txt
    set out [open $build/reports/${stage}_unconstrained.txt w]
    foreach line [split [exec cat $build/reports/${stage}_endpoints.txt] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
            puts $out $name
        }
    }
    close $out
}
