# =============================================================================
# r58_operand_spread.tcl : Operand register group extents of a placement
# =============================================================================

# Reads the database in DB and prints, for each operand register copy and
# each slot's E1 register, its instance count, mean location and extents.
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core\.u_operand\.(g_register|g_unit_register)\\\[(\d)\\\]} $name -> group slot]} {
        set key $group$slot
    } elseif {[regexp {^u_core\.g_e1\\\[(\d)\\\]} $name -> slot]} {
        set key e1_$slot
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    if {![info exists count($key)]} {
        set count($key) 0
        set sum_x($key) 0.0
        set sum_y($key) 0.0
        set box($key) [list $x $x $y $y]
    }
    incr count($key)
    set sum_x($key) [expr {$sum_x($key) + $x}]
    set sum_y($key) [expr {$sum_y($key) + $y}]
    lassign $box($key) x0 x1 y0 y1
    set box($key) [list [expr {min($x0, $x)}] [expr {max($x1, $x)}] [expr {min($y0, $y)}] [expr {max($y1, $y)}]]
}

foreach key [lsort [array names count]] {
    lassign $box($key) x0 x1 y0 y1
    puts [format "%-18s %5d  mean %7.1f %7.1f  x %7.1f-%7.1f  y %7.1f-%7.1f" $key $count($key) \
        [expr {$sum_x($key) / $count($key)}] [expr {$sum_y($key) / $count($key)}] $x0 $x1 $y0 $y1]
}
