# =============================================================================
# r52_unbuffer_whatif.tcl : Repair buffers that slack leaves removable
# =============================================================================
#
# Trial measurement (runs/r52_r53_area.rst). On a routed database with its
# scaled slow and fast SPEFs, lists every buffer that placement or the tree
# stage's repair added (the names of r47_area_breakdown.tcl's repair class)
# with the setup slack through it and at its driver, its hold slack, the
# fanout and load that its driver would take over, and the area. With
# APPLY=<setup slack> it removes, without routing, every buffer whose slack
# on both sides is at least that, whose merged net stays within the fanout
# limit of 8 and half the driver's capacitance limit, and whose hold slack
# at the output is at least 0.10 ns, and reports timing before and after.
# From a build repository root:
#   DB=<odb> SPEF_SLOW=<spef> SPEF_FAST=<spef> OUT=<prefix> FLOW_BUILD=<dir> THREADS=4 \
#       [APPLY=0.5] openroad -exit -no_init -threads 4 runs/trials/r52_unbuffer_whatif.tcl

source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source flow/area_recovery.tcl

# Load and limit of a net's driver at the slow corner, as flow/route_eco.tcl
proc eco_net_capacitance {name} {
    set report [sta::redirect_string_begin]
    report_check_types -max_capacitance -net $name -verbose
    set report [sta::redirect_string_end]
    if {![regexp {max capacitance\s+([0-9.]+)} $report -> limit]} {
        error "no capacitance limit in the check of net $name:\n$report"
    }
    set scene [sta::find_scene slow]
    set load [[get_nets $name] capacitance $scene max]
    return [list [expr {$load * 1e12}] $limit]
}

proc figs {tag} {
    hold_scan_controls
    set s [worst_slack -corner slow -max]
    set t [total_negative_slack -corner slow -max]
    free_scan_controls
    set h [worst_slack -corner fast -min]
    puts [format "FIG %-12s setup %.4f tns %.3f hold %.4f" $tag $s $t $h]
}

proc pin_slack {name kind} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return "" }
    return [area_slack $pin $kind]
}

set block [ord::get_db_block]
set scene [sta::find_scene slow]
figs base

# Setup slack with the controls held, hold slack with them free
set rows {}
hold_scan_controls
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(place|wire|rebuffer|split|fanout|load_slew|max_cap|max_length)[0-9]} $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} continue
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set loads_in 0
    foreach term [$in getITerms] { if {[$term isInputSignal]} { incr loads_in } }
    set loads_out 0
    foreach term [$out getITerms] { if {[$term isInputSignal]} { incr loads_out } }
    set cap_in  [expr {[[get_nets [$in getName]] capacitance $scene max] * 1e12}]
    set cap_out [expr {[[get_nets [$out getName]] capacitance $scene max] * 1e12}]
    lappend rows [list $name $master [area_master_area $master] $driver_pin \
                      [[[$driver getInst] getMaster] getName] \
                      [pin_slack $name/X slack_max] [pin_slack $driver_pin slack_max] \
                      [expr {$loads_in - 1 + $loads_out}] [expr {$cap_in + $cap_out}] [$in getName] [$out getName]]
}
free_scan_controls
set hold_rows {}
foreach row $rows {
    lappend hold_rows [concat $row [list [pin_slack [lindex $row 0]/X slack_min]]]
}
set rows $hold_rows

set f [open $::env(OUT)_buffers.txt w]
puts $f "# buffer master area driver_pin driver_master slack_out slack_driver merged_fanout merged_cap_pf in_net out_net hold_out"
foreach row $rows { puts $f $row }
close $f

# Counts and area by the smaller of the two setup slacks
foreach threshold {0.2 0.3 0.4 0.5 0.7 1.0 2.0} {
    set n 0; set a 0.0; set n8 0; set a8 0.0
    foreach row $rows {
        lassign $row name master area dpin dmaster s_out s_drv fanout cap in out hold
        if {$s_out eq "" || $s_drv eq "" || $hold eq ""} continue
        if {min($s_out, $s_drv) < $threshold} continue
        incr n; set a [expr {$a + $area}]
        if {$fanout <= 8 && $hold >= 0.10} { incr n8; set a8 [expr {$a8 + $area}] }
    }
    puts [format "SLACK >= %.1f: %5d buffers %8.0f um2; merged fanout <= 8 and hold >= 0.10: %5d %8.0f um2" \
              $threshold $n $a $n8 $a8]
}
puts "repair buffers read: [llength $rows]"

if {[info exists ::env(APPLY)]} {
    set threshold $::env(APPLY)
    set chosen {}
    set area 0.0
    set taken [dict create]
    foreach row [lsort -real -decreasing -index 5 [lmap r $rows {expr {[lindex $r 5] eq "" ? [continue] : $r}}]] {
        lassign $row name master a dpin dmaster s_out s_drv fanout cap in out hold
        if {$s_drv eq "" || $hold eq "" || min($s_out, $s_drv) < $threshold || $fanout > 8 || $hold < 0.10} continue
        # The driver's limit at the slow corner
        set limit [lindex [eco_net_capacitance $in] 1]
        if {$cap > 0.5 * $limit} continue
        # One removal per net on either side, so that no merged net grows twice
        if {[dict exists $taken $in] || [dict exists $taken $out]} continue
        dict set taken $in 1
        dict set taken $out 1
        lappend chosen $name
        set area [expr {$area + $a}]
    }
    puts [format "APPLY %.2f: %d buffers, %.0f um2" $threshold [llength $chosen] $area]
    set t0 [clock seconds]
    if {[llength $chosen]} {
        remove_buffers {*}[get_cells $chosen]
    }
    puts "removed in [expr {[clock seconds] - $t0}] s"
    figs removed
    foreach name [lrange $chosen 0 4] {
        set row [lsearch -inline -exact -index 0 $rows $name]
        set net [get_nets -quiet [lindex $row 9]]
        if {[llength $net]} {
            puts [format "MERGED %s net %s cap now %.4f pF, sum before %.4f pF" $name [lindex $row 9] \
                      [expr {[$net capacitance $scene max] * 1e12}] [lindex $row 8]]
        }
    }
    hold_scan_controls
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $::env(OUT)_setup_after.rpt
    free_scan_controls
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $::env(OUT)_viol_after.txt
}
