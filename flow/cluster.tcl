# =============================================================================
# cluster.tcl : Placement region of the forwarding loop
# =============================================================================
#
# Sourced by place.tcl before global placement. The members are every gate
# on a path from an ALU-copy operand register output to an ALU-copy operand
# register input, that is the four ALUs and the late legs of the forwarding
# muxes, and both copies of the operand registers. The flat netlist keeps no
# module names on its gates, so they are found by tracing. The register
# file, the forwarding selects, the early mux legs and the units stay free.
#
# Without a region the units pull each slot's operand registers apart: the
# multiply units sit east and the shifters west, and on r24 the ALU copies
# of slots 2 and 0 lay 860 um apart, with the last gate of each forwarding
# mux a median 86 to 312 um from its register (runs/r25_r32_closure_trials.rst).
# The region holds them within a few hundred microns.
#
# The region's area is the members' cell area over cluster_density. At 0.40
# the members took their share of the timing-driven repair buffers inside
# the region (166,000 um2 against 108,700 um2 of cells), the placer raised
# the region's target density to 0.96, and the wire length of the whole
# block rose from 3.8 to 9.6 m after the region converged (r27). At 0.30 it
# converged with the whole block at 3.95 m (r30).

set cluster_density 0.30
set cluster_aspect  1.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set operand_cells [get_cells -quiet u_core.u_operand.g_register\[*\].u_register.q\[*\]*]
set unit_cells    [get_cells -quiet u_core.u_operand.g_unit_register\[*\].u_register.q\[*\]*]
if {[llength $operand_cells] != 256 || [llength $unit_cells] != 256} {
    error "cluster: [llength $operand_cells] operand and [llength $unit_cells] units' operand registers found, not 256 each"
}
set operand_q [get_pins -of_objects $operand_cells -filter "direction == output"]
set operand_d [get_pins -of_objects $operand_cells -filter "lib_pin_name == D"]

# Traces stop at registers, whose D input has no timing arc to Q.
set into_d [dict create]
foreach cell [get_fanin -to $operand_d -flat -only_cells] {
    dict set into_d [get_full_name $cell] 1
}
set members [dict create]
foreach cell [get_fanout -from $operand_q -flat -only_cells] {
    if {[dict exists $into_d [get_full_name $cell]] && ![regexp {^sg13g2_(s?df|dl|s?lgcp)} [get_property $cell ref_name]]} {
        dict set members [sta::sta_to_db_inst $cell] 1
    }
}
set gates [dict size $members]
foreach cell [concat $operand_cells $unit_cells] {
    dict set members [sta::sta_to_db_inst $cell] 1
}
# r24's netlist gives 7,483 gates; a trace that finds far fewer has lost
# the loop.
if {$gates < 5000} {
    error "cluster: only $gates loop gates found between the operand registers"
}

set cluster_area 0.0
set cluster_insts {}
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cluster_insts $inst
}

# Centred on the logic above the SRAM rows, rounded to the site and rows
set logic_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set logic_bottom [expr {max($logic_bottom, [[$inst getBBox] yMax])}]
    }
}
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set height     [expr {sqrt($cluster_area / $cluster_density / $cluster_aspect)}]
set width      [expr {$cluster_aspect * $height}]
set center_x   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y   [expr {($logic_bottom + [$core yMax]) / 2.0 / $dbu}]
set x_min      [expr {round(($center_x - $width / 2.0) / 0.48) * 0.48}]
set x_max      [expr {round(($center_x + $width / 2.0) / 0.48) * 0.48}]
set y_min      [expr {round(($center_y - $height / 2.0) * $dbu / $row_height) * $row_height}]
set y_max      [expr {round(($center_y + $height / 2.0) * $dbu / $row_height) * $row_height}]

set cluster_region [odb::dbRegion_create $block forwarding_cluster]
odb::dbBox_create $cluster_region [expr {round($x_min * $dbu)}] $y_min [expr {round($x_max * $dbu)}] $y_max
set cluster_group [odb::dbGroup_create $cluster_region forwarding_cluster]
foreach inst $cluster_insts {
    $cluster_group addInst $inst
}
puts [format "cluster: %d cells (%d loop gates), %.0f um2, region %.1f %.1f %.1f %.1f um" \
    [llength $cluster_insts] $gates $cluster_area \
    $x_min [expr {double($y_min) / $dbu}] $x_max [expr {double($y_max) / $dbu}]]

# Called after global placement: legalization and the later repair steps
# are free of the region.
proc remove_cluster {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[$group getName] ne "forwarding_cluster"} continue
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        if {[$region getName] eq "forwarding_cluster"} {
            odb::dbRegion_destroy $region
        }
    }
}
