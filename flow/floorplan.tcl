# =============================================================================
# floorplan.tcl : Outline, SRAM band, keep-outs and north pins
# =============================================================================

source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $build/1_synth_base.v
link_design vdp
read_sdc constraints/func.sdc

# Synthesis buffers are dropped here and repair inserts its own after
# placement, where wire lengths are known.
remove_buffers

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is 1.6:1 with the wide edge north and fixed since RTL freeze.
# It gives 46% utilization for the area measured after the tree and hold
# repair of r10, 897,566 um2 of cells and 296,931 um2 of SRAM, inside a 10 um
# margin (specification, section on the outline).
set die_height  1290.0
set die_width   [expr {1.6 * $die_height}]
set core_margin 10.0

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Track pitches follow the cell grid, not the platform's defaults.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# -----------------------------------------------------------------------------
# SRAM band
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    error "expected six $sram instances, found [llength $macros]"
}

set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

# Two rows face each other across the memory channel. The upper row sits on
# a row boundary at least 90 um above the lower one. Its three macros leave
# four equal gaps, two between them and one at each end. The first global
# route (r05), with 110 um gaps between the macros and 271 um at the ends,
# overflowed over the middle column, whose channel logic reaches the logic
# north only through the two inner gaps. Equal gaps give the inner ones 190
# um, about 790 vertical tracks each on Metal2 and Metal4.
set channel   90.0
set lower_y   $core_lly
set upper_y   [expr {$core_lly + ceil(($macro_height + $channel) / $row_height) * $row_height}]
set gap       [expr {($core_urx - $core_llx - 3 * $macro_width) / 4.0}]
set end_gap   $gap

# SRAM index to column and row. Banks b and b+1 face each other, and the
# ping-pong buffers sit at the east end under the DMA pins.
set slot_of {0 {0 upper} 1 {0 lower} 2 {1 upper} 3 {1 lower} 4 {2 upper} 5 {2 lower}}

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(\d+)\D*$} [regsub {\.u_macro$|/u_macro$} $name ""] -> index] || ![dict exists $slot_of $index]} {
        error "no SRAM index in $name"
    }
    lassign [dict get $slot_of $index] column row
    set x [expr {$core_llx + $end_gap + $column * ($macro_width + $gap)}]
    set x [expr {round($x / 0.48) * 0.48}]
    if {$row eq "upper"} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
    puts [format "sram %-40s index %d  %-5s  x %8.2f" $name $index $row $x]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A 10 um halo keeps cells off the macro pins and power pins.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The gaps beside the upper-row macros carry the channel's routes north, so
# soft blockages keep logic out of them, one gap wide at each end.
set upper_x {}
foreach inst $macros {
    set box [$inst getBBox]
    if {abs([$box yMin] - round($upper_y * $dbu)) < 10} {
        lappend upper_x [list [$box xMin] [$box xMax]]
    }
}
set upper_x  [lsort -integer -index 0 $upper_x]
set gap_dbu  [expr {round($gap * $dbu)}]
set edges    [list [expr {[lindex $upper_x 0 0] - $gap_dbu}]]
foreach span $upper_x {
    lappend edges {*}$span
}
lappend edges [expr {[lindex $upper_x end 1] + $gap_dbu}]
set gap_bottom [expr {round($upper_y * $dbu)}]
set gap_top    [expr {round(($upper_y + $macro_height) * $dbu)}]
foreach {left right} $edges {
    set left  [expr {max($left, [$core xMin])}]
    set right [expr {min($right, [$core xMax])}]
    set blockage [odb::dbBlockage_create $block $left $gap_bottom $right $gap_top]
    $blockage setSoft
}

# -----------------------------------------------------------------------------
# North pins
# -----------------------------------------------------------------------------

# Pins run west to east in the neighbors' port order, alternating between
# the two vertical layers.
set pins {}
foreach line [split [exec $::env(PYTHON) flow/pins.py $::env(RTL_DIR)] "\n"] {
    lappend pins [lindex $line 1]
}
set bterms [$block getBTerms]
if {[llength $pins] != [llength $bterms]} {
    error "pin list has [llength $pins] names, the netlist [llength $bterms] ports"
}

set pin_pitch [expr {floor(($core_urx - $core_llx) / [llength $pins] / 0.48) * 0.48}]
set pin_x     [expr {round(($die_width - $pin_pitch * ([llength $pins] - 1)) / 2.0 / 0.48) * 0.48}]
set layers    {Metal2 Metal4}
set index 0
foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "port $pin is not in the netlist"
    }
    place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] \
        -location [list $pin_x [expr {$die_height - 0.6}]] -pin_size {0.24 1.2} -force_to_die_boundary -placed_status
    set pin_x [expr {$pin_x + $pin_pitch}]
    incr index
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
set macro_area [expr {6 * $macro_width * $macro_height}]
set core_area  [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die        %.2f x %.2f um" $die_width $die_height]
puts $report [format "core       %.2f x %.2f um" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts $report [format "cells      %d, %.0f um2 (synthesis buffers removed)" $cell_count $cell_area]
puts $report [format "macros     %.0f um2" $macro_area]
puts $report [format "util       %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "gaps       %.2f um, ends %.2f um, channel %.2f um, pin pitch %.2f um" $gap $end_gap [expr {$upper_y - $lower_y - $macro_height}] $pin_pitch]
close $report
puts [exec cat $build/reports/floorplan.txt]

save_stage 2_floorplan
