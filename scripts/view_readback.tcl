# =============================================================================
# view_readback.tcl : Port timing of the hand-off views or the block
# =============================================================================

set build      $::env(FLOW_BUILD)
set side       $::env(READBACK_SIDE)
set corner     $::env(READBACK_CORNER)
set report     $::env(READBACK_OUT)
set mode       [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set views      [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : "$build/views"}]
set database   [expr {[info exists ::env(READBACK_DB)] ? $::env(READBACK_DB) : "$build/9_final.odb"}]
set parasitics [expr {[info exists ::env(READBACK_PARASITICS)] ? $::env(READBACK_PARASITICS) : "spef"}]
set_thread_count $::env(THREADS)
file mkdir [file dirname $report]

proc fail {message} {
    set out [open $::report w]
    puts $out "FAIL: $message"
    close $out
    puts "FAIL: $message"
    exit 1
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram         RM_IHPSG13_1P_256x32_c2_bm_bist
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    fail "READBACK_CORNER is '$corner', not one of [dict keys $corner_files]"
}
if {$side ni {model block boundary}} {
    fail "READBACK_SIDE is '$side', not model, block or boundary"
}
if {$mode ni {func shift}} {
    fail "READBACK_MODE is '$mode', not func or shift"
}
if {$parasitics ni {spef estimate}} {
    fail "READBACK_PARASITICS is '$parasitics', not spef or estimate"
}
set spef [expr {$parasitics eq "spef" ? "$views/vdp_$corner.spef" : ""}]
lassign [dict get $corner_files $corner] cells macro
set library [expr {$mode eq "func" ? "vdp_$corner" : "vdp_${mode}_$corner"}]
set model $views/$library.lib

set inputs [list $platform_dir/lib/$cells.lib]
switch $side {
    model    { lappend inputs $platform_dir/lef/sg13g2_tech.lef $views/vdp.lef $model \
                   $views/vdp_${mode}_$corner.sdc }
    block    { lappend inputs $sram_dir/lib/$sram$macro.lib $database {*}$spef constraints/$mode.sdc }
    boundary { lappend inputs $sram_dir/lib/$sram$macro.lib $database {*}$spef $views/vdp_${mode}_$corner.sdc }
}
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

define_corners $corner
if {$side eq "model"} {
    # The chip's view: the abstract and the timing model, one instance in a
    # top of its own
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $views/vdp.lef
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $model

    set names {}
    set declarations {}
    foreach port [get_lib_pins $library/vdp/*] {
        if {[$port is_bus_bit]} continue
        set name [get_name $port]
        set range ""
        if {[$port is_bus]} {
            set indices [lmap bit [get_lib_pins $library/vdp/$name\[*\]] {
                regsub {.*\[(\d+)\]$} [get_name $bit] {\1}
            }]
            set indices [lsort -integer $indices]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend names $name
        lappend declarations "  [get_property $port direction] $range$name;"
    }
    if {[llength $names] == 0} {
        fail "$model has no pins on cell vdp"
    }
    set top $build/reports/readback_top.v
    set stream [open $top w]
    puts $stream "module vdp_top ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  vdp u_vdp ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $top
    link_design vdp_top
    read_sdc $views/vdp_${mode}_$corner.sdc
    set basis "[file tail $views/vdp.lef], [file tail $model], [file tail $views/vdp_${mode}_$corner.sdc]"
} else {
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $sram_dir/lib/$sram$macro.lib
    read_db $database

    # The budgets' reference registers are picked as the SDC is read, so
    # the extracted parasitics come first, as in sign-off.
    if {$spef ne ""} {
        read_spef $spef
    }
    if {$side eq "block"} {
        set ::clock_tree_built 1
        set sdc constraints/$mode.sdc
    } else {
        set sdc $views/vdp_${mode}_$corner.sdc
    }
    read_sdc $sdc
}

# Virtual clocks have no network to propagate
set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources]} {
        set_propagated_clock $clock
        foreach source $sources {
            lappend clock_ports [get_full_name $source]
        }
    }
}

# Estimates give clock nets wires only once their clocks are propagated
if {$side ne "model"} {
    if {$spef ne ""} {
        set basis "[file tail $database], [file tail $spef], $sdc"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set basis "[file tail $database], placement estimate, $sdc"
    }
}

# -----------------------------------------------------------------------------
# Port paths
# -----------------------------------------------------------------------------

# Worst path from or to one port
proc worst {direction port check} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $key $port -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {none none}
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    if {abs($slack) > 1e-3} {
        return {none none}
    }
    return [list [format %.3f [sta::time_sta_ui $slack]] [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]]
}

set lines {}
set counted 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    if {$port in $clock_ports || $port in {VDD VSS}} continue
    lassign [worst $direction $object max] setup late
    lassign [worst $direction $object min] hold early
    lappend lines [format "%-24s %-6s %9s %9s %9s %9s" $port $direction $setup $hold $late $early]
    incr counted
}
if {$counted == 0} {
    fail "no port timed"
}

set out [open $report w]
puts $out "port timing, $side side, $mode mode, $corner corner: $basis"
puts $out ""
puts $out [format "%-24s %-6s %9s %9s %9s %9s" port dir setup hold late early]
puts $out [join $lines "\n"]
puts $out ""
puts $out "DONE: $counted ports"
close $out
puts "view_readback: $counted ports, report $report"
