# =============================================================================
# r47_area_breakdown.tcl : Where the standard-cell area of a block goes
# =============================================================================
#
# Trial measurement (runs/r48_r50_area.rst). Cell area without fill, split
# by the name the step that made a cell gives it (clock tree, hold, ECO,
# placement repair, antenna, port buffers, synthesis), and the repair
# buffer trees by the number of sinks they serve: a tree of b buffers under
# a fanout limit of 8 serves at most 8 + 7 b sinks, so a tree of eight sinks
# or fewer exists for slew, capacitance, wire length or timing, not fanout.
# From a build repository root:
#   DB=<odb> openroad -exit -no_init runs/trials/r47_area_breakdown.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc cell_class {name} {
    foreach {pattern class} {
        {^(clkbuf|clksplit|delaybuf|opclk|clkload)} tree
        {^hold}                                     hold
        {^eco_}                                     eco
        {^(ANTENNA|antenna)}                        antenna
        {^(input|output)[0-9]}                      port
        {^(place|wire|rebuffer|split|fanout|load_slew|max_cap|max_length)[0-9]} repair
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return synthesis
}

# -----------------------------------------------------------------------------
# Area by class and by master
# -----------------------------------------------------------------------------

set total 0.0
set by_class  [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area  [master_area $master]
    set class [cell_class [$inst getName]]
    set key   "$class [$master getName]"
    set total [expr {$total + $area}]
    dict set by_class $class [expr {[dict exists $by_class $class] ? [dict get $by_class $class] + $area : $area}]
    if {![dict exists $by_master $key]} {
        dict set by_master $key {0 0.0}
    }
    lassign [dict get $by_master $key] count sum
    dict set by_master $key [list [incr count] [expr {$sum + $area}]]
}
puts [format "total cell area %.0f um2" $total]
dict for {class area} $by_class {
    puts [format "class %-10s %10.0f um2" $class $area]
}
set rows {}
dict for {key value} $by_master {
    lappend rows [list $key {*}$value]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 24] {
    puts [format "master %-36s %6d %10.0f um2" {*}$row]
}

# -----------------------------------------------------------------------------
# Repair buffer trees by sinks served
# -----------------------------------------------------------------------------

proc repair_buffer {inst} {
    return [expr {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
                  && [cell_class [$inst getName]] eq "repair"}]
}

set bins [dict create]
foreach inst [$block getInsts] {
    if {[repair_buffer $inst]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set front [list [$term getNet]]
        set buffers 0
        set sinks 0
        set area 0.0
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[repair_buffer $load_inst]} {
                        incr buffers
                        set area [expr {$area + [master_area [$load_inst getMaster]]}]
                        set out [$load_inst findITerm X]
                        if {[$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    } else {
                        incr sinks
                    }
                }
                incr sinks [llength [$net getBTerms]]
            }
            set front $next
        }
        if {$buffers == 0} continue
        set fanout_minimum [expr {$sinks > 8 ? ($sinks - 8 + 6) / 7 : 0}]
        set bin [expr {$sinks <= 8 ? "1-8" : ($sinks <= 16 ? "9-16" : ($sinks <= 64 ? "17-64" : "65+"))}]
        if {![dict exists $bins $bin]} {
            dict set bins $bin {0 0 0 0.0}
        }
        lassign [dict get $bins $bin] trees count minimum sum
        dict set bins $bin [list [incr trees] [incr count $buffers] [incr minimum $fanout_minimum] [expr {$sum + $area}]]
    }
}
foreach bin {1-8 9-16 17-64 65+} {
    if {[dict exists $bins $bin]} {
        puts [format "sinks %-6s trees %6d buffers %6d fanout minimum %6d area %9.0f um2" $bin {*}[dict get $bins $bin]]
    }
}
