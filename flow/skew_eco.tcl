# =============================================================================
# skew_eco.tcl : IN register clock taken ahead of the tree's balance
# =============================================================================

source flow/setup.tcl
load_stage 8_route 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The register file read decode from the IN registers into the operand
# registers is the last failing class after the routed-block ECO (r52:
# -0.042 ns from g_in[2] to slot 2's operand register). The tree put the IN
# register gates behind balancing buffers, so the IN registers launch
# 0.17 ns after the operand registers capture. A balancing buffer whose
# whole fan-out ends on IN register gates is taken out of the tree, the
# topmost one on each gate's way up, and its loads move to its input net.
# On r52's routed block this took 0.107 ns off the gates of slots 0 to 2
# and read +0.008 ns of setup, with hold unchanged at the clk endpoints.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set in_gates [dict create]
for {set slot 0} {$slot < 4} {incr slot} {
    set cell [get_cells -quiet u_core.g_in\[$slot\].u_register.u_gate.u_gate]
    if {[llength $cell] != 1} {
        error "skew_eco: no IN register clock gate for slot $slot"
    }
    dict set in_gates [[sta::sta_to_db_inst $cell] getName] 1
}

# Every clock sink below a cell, through buffers, is an IN register gate
proc feeds_only_in_gates {inst} {
    set queue [list $inst]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$cell findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $::in_gates [$load getName]]} continue
            if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
                return 0
            }
            lappend queue $load
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

# Topmost balancing buffer on each gate's way up
set bypass [dict create]
dict for {name -} $in_gates {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set chosen ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || ![feeds_only_in_gates $cell]} break
        if {[string match delaybuf_* [$cell getName]]} {
            set chosen $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$chosen ne ""} {
        dict set bypass [$chosen getName] $chosen
    }
}
puts "skew_eco: [dict size $bypass] balancing buffers ahead of the IN register gates taken out: [dict keys $bypass]"

# Bypass inside incremental routing
remove_fillers
global_route -start_incremental
set touched {}
dict for {name cell} $bypass {
    set input  [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    lappend touched $input
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_skew.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $build/reports/skew_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antenna_skew.rpt

save_stage 8_skew

