# =============================================================================
# cluster.tcl : Placement region of the forwarding loop
# =============================================================================

# The register file, the forwarding muxes, the ALUs and both copies of the
# operand registers are found by tracing back from the operand register
# inputs, since the flat netlist keeps no module names on its gates. They
# are placed inside one region in the middle of the logic, sized from their
# cell area, and the region is removed after global placement so that
# legalization and later repair buffers are free.

set cluster_density 0.36
set cluster_aspect  1.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Members. The units' copy of the operand registers joins too: its inputs
# close the loop as the ALU copy's do, and only its outputs leave the
# cluster. Left outside, it took the worst loop endpoints at placement (r14).
set operand_cells [get_cells -quiet u_core.u_operand.g_register\[*\].u_register.q\[*\]*]
set unit_cells    [get_cells -quiet u_core.u_operand.g_unit_register\[*\].u_register.q\[*\]*]
set entry_cells   [get_cells -quiet u_core.u_regfile.g_entry\[*\].u_entry.value\[*\]*]
if {[llength $operand_cells] != 256 || [llength $unit_cells] != 256 || [llength $entry_cells] == 0} {
    error "cluster: [llength $operand_cells] operand, [llength $unit_cells] unit operand and\
           [llength $entry_cells] register file flops found"
}
set operand_inputs [get_pins -of_objects $operand_cells -filter "lib_pin_name == D"]

# The trace stops at registers and includes them. Of those, only the
# operand and register file flops join.
set members [dict create]
foreach cell [get_fanin -to $operand_inputs -flat -only_cells] {
    if {![regexp {^sg13g2_(s?df|dl|s?lgcp)} [get_property $cell ref_name]]} {
        dict set members [sta::sta_to_db_inst $cell] 1
    }
}
foreach cell [concat $operand_cells $unit_cells $entry_cells] {
    dict set members [sta::sta_to_db_inst $cell] 1
}

set cluster_area 0.0
set cluster_insts {}
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cluster_insts $inst
}

# Region in the middle of the logic above the SRAM rows, rounded to rows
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
puts [format "cluster: %d cells, %.0f um2, region %.1f %.1f %.1f %.1f um" [llength $cluster_insts] $cluster_area \
    $x_min [expr {double($y_min) / $dbu}] $x_max [expr {double($y_max) / $dbu}]]

proc remove_cluster {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[$group getName] ne "forwarding_cluster"} {
            continue
        }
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
