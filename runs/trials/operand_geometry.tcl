# =============================================================================
# operand_geometry.tcl : Distance from each operand register to its driver
# =============================================================================
#
# Trial script (runs/r25_r32_closure_trials.rst, section 2). For each slot's
# ALU copy of the operand registers it follows the D input back through
# buffers to the last logic gate of the forwarding mux and reports the
# buffers on the way and the Manhattan distance from that gate to the
# register, and the distance to the register's twin in the units' copy.
#
#   DB=<odb> openroad -exit -no_init runs/trials/operand_geometry.tcl

read_db $::env(DB)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

foreach slot {0 1 2 3} {
    set gate_distance {}
    set twin_distance {}
    set buffers 0
    foreach inst [$block getInsts] {
        set name  [$inst getName]
        set clean [string map {"\\" ""} $name]
        if {[string first "u_core.u_operand.g_register\[$slot\].u_register.q" $clean] != 0} continue
        set driver [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
        while {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
            incr buffers
            set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        }
        lassign [centre $inst] x y
        lassign [centre $driver] gx gy
        lappend gate_distance [expr {abs($x - $gx) + abs($y - $gy)}]
        regsub {g_register} $name {g_unit_register} twin_name
        set twin [$block findInst $twin_name]
        if {$twin eq "NULL"} {
            error "operand_geometry: no units' copy $twin_name"
        }
        lassign [centre $twin] tx ty
        lappend twin_distance [expr {abs($x - $tx) + abs($y - $ty)}]
    }
    set count [llength $gate_distance]
    if {$count != 64} {
        error "operand_geometry: slot $slot has $count operand registers, not 64"
    }
    set gate_distance [lsort -real $gate_distance]
    set twin_distance [lsort -real $twin_distance]
    puts [format "slot %d: %d registers, %d buffers between the last gate and D, gate to register median %.0f um, 90th percentile %.0f um; units' copy median %.0f um away" \
        $slot $count $buffers [lindex $gate_distance 32] [lindex $gate_distance 57] [lindex $twin_distance 32]]
}
