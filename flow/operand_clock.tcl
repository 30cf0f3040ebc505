# =============================================================================
# operand_clock.tcl : Clock of the operand register groups as a designed set
# =============================================================================
#
# Sourced by cts.tcl once the tree is built. Each slot has two operand
# register groups, the ALU copy and the units' copy, each behind its own
# clock gate. The tree builder hangs the eight gates wherever it balances
# them, behind chains of delay buffers of their own: on r35 the launch and
# capture clock paths of the worst loop path parted 0.75 ns from the port,
# so the clock reconvergence credit was 0.071 ns, and slot 3's groups were
# clocked 0.38 ns after slot 0's, which is what failed the loop from slot 3
# to slots 0 and 1 (runs/r37_operand_clock.rst).
#
# Here the eight gates are taken off their branches and hung from one chain
# of their own, which starts at the last tree buffer that all eight shared
# and ends at the centre of the gates. There one buffer for each slot drives
# that slot's two gates. The whole chain is then common to the launch and
# capture clocks of every loop path. The gates stay where placement put
# them, beside their registers, because the gate cell (sg13g2_slgcp_1) has
# one size only and should not drive a long wire.
#
# The chain grows until slot 0's gates are clocked operand_clock_lag after
# the tree clocked them. The lag gives back to the operand registers' input
# paths from the IN and E1 registers what the loop's chain takes from them.
#
# The slot buffers set the slots' arrivals against each other. Around any
# cycle of slots the arrivals cancel, so they can only share the cycle's
# slack among its paths. On the tree-stage slack matrix of r37 the worst
# loop path was best, at -0.09 ns, with slot 2 0.05 to 0.09 ns and slot 3
# up to 0.03 ns after slots 0 and 1, and -0.19 ns with both at 0.14 ns. A
# buf_4 for slot 2 gives 0.05 ns.

set operand_clock_chain_cell  sg13g2_buf_16
set operand_clock_slot_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_16}
set operand_clock_lag 0.10

proc operand_clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc operand_clock_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "operand_clock: [$inst getName] has no output"
}

proc operand_clock_gate_arrival {gate} {
    set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "operand_clock: no clock arrival at [$gate getName]"
    }
    return $arrival
}

proc operand_clock_new_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc build_operand_clock {} {
    global operand_clock_chain_cell operand_clock_slot_cells operand_clock_lag
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set chain_master  [$db findMaster $operand_clock_chain_cell]

    # The eight gates, slot by slot, ALU copy first
    set gates {}
    for {set slot 0} {$slot < 4} {incr slot} {
        foreach group {g_register g_unit_register} {
            set cell [get_cells -quiet u_core.u_operand.$group\[$slot\].u_register.u_gate.u_gate]
            if {[llength $cell] != 1} {
                error "operand_clock: no clock gate for $group of slot $slot"
            }
            lappend gates [sta::sta_to_db_inst $cell]
        }
    }

    estimate_parasitics -placement
    set target [expr {[operand_clock_gate_arrival [lindex $gates 0]] + $operand_clock_lag}]
    set before {}
    foreach gate $gates {
        lappend before [format "%.3f" [operand_clock_gate_arrival $gate]]
    }

    # Each gate's chain of clock drivers up to the port, and the last driver
    # that all eight share
    set chains {}
    foreach gate $gates {
        set chain {}
        set inst [operand_clock_driver [$gate findITerm CLK]]
        while {$inst ne "NULL"} {
            lappend chain $inst
            set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
            set inst [operand_clock_driver $input]
        }
        if {[llength $chain] == 0} {
            error "operand_clock: [$gate getName] is not driven by a clock buffer"
        }
        lappend chains $chain
    }
    set shared NULL
    foreach inst [lindex $chains 0] {
        set everywhere 1
        foreach chain [lrange $chains 1 end] {
            if {[lsearch -exact $chain $inst] < 0} {
                set everywhere 0
                break
            }
        }
        if {$everywhere} {
            set shared $inst
            break
        }
    }
    if {$shared eq "NULL"} {
        error "operand_clock: the eight gates share no clock buffer"
    }
    set tap_net [[operand_clock_output $shared] getNet]
    set shared_name [$shared getName]
    set chain_names [lmap chain $chains {lmap inst $chain {$inst getName}}]

    # Off their branches, and branch buffers left without a load removed
    foreach gate $gates {
        [$gate findITerm CLK] disconnect
    }
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach names $chain_names {
            foreach name $names {
                if {$name eq $shared_name} break
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set net [[operand_clock_output $inst] getNet]
                set loads 0
                if {$net ne "NULL"} {
                    foreach term [$net getITerms] {
                        if {[$term isInputSignal]} {
                            incr loads
                        }
                    }
                }
                if {$loads == 0} {
                    odb::dbInst_destroy $inst
                    if {$net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                    incr removed
                    set again 1
                }
            }
        }
    }

    # Chain from the shared buffer to the gates' centre
    set xs 0.0
    set ys 0.0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set centre_x [expr {$xs / [llength $gates]}]
    set centre_y [expr {$ys / [llength $gates]}]
    lassign [$shared getLocation] start_x start_y

    set length 1
    while {1} {
        set chain {}
        set net $tap_net
        for {set i 0} {$i < $length} {incr i} {
            set fraction [expr {double($i + 1) / $length}]
            set x [expr {$start_x + ($centre_x - $start_x) * $fraction}]
            set y [expr {$start_y + ($centre_y - $start_y) * $fraction}]
            set inst [operand_clock_new_buffer $chain_master opclk_chain_$i $x $y $net]
            lappend chain $inst
            set net [[$inst findITerm X] getNet]
        }
        for {set slot 0} {$slot < 4} {incr slot} {
            set pair [lrange $gates [expr {2 * $slot}] [expr {2 * $slot + 1}]]
            set x 0.0
            set y 0.0
            foreach gate $pair {
                lassign [$gate getLocation] gate_x gate_y
                set x [expr {$x + $gate_x / 2.0}]
                set y [expr {$y + $gate_y / 2.0}]
            }
            set master [$db findMaster [lindex $operand_clock_slot_cells $slot]]
            set inst [operand_clock_new_buffer $master opclk_slot_$slot $x $y $net]
            lappend chain $inst
            foreach gate $pair {
                [$gate findITerm CLK] connect [[$inst findITerm X] getNet]
            }
        }
        estimate_parasitics -placement
        set arrival [operand_clock_gate_arrival [lindex $gates 0]]
        if {$arrival >= $target - 0.06 || $length >= 12} {
            break
        }
        # One buffer more: take this chain down and build it again
        foreach gate $gates {
            [$gate findITerm CLK] disconnect
        }
        foreach inst $chain {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        incr length
    }
    if {$arrival < $target - 0.06} {
        error "operand_clock: slot 0's gate clocked at $arrival ns with 12 chain buffers, target $target ns"
    }

    set after {}
    foreach gate $gates {
        lappend after [format "%.3f" [operand_clock_gate_arrival $gate]]
    }
    puts "operand_clock: gates taken from [$shared getName], $removed branch buffers removed,\
        chain of $length [$chain_master getName], slot buffers $operand_clock_slot_cells"
    puts "operand_clock: gate clock arrivals (slot 0..3, ALU then units' copy) before: $before"
    puts "operand_clock: gate clock arrivals (slot 0..3, ALU then units' copy) after:  $after"
}

build_operand_clock
