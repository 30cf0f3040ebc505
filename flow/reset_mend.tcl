# =============================================================================
# reset_mend.tcl : SRAM reset mend carried into the placed netlist
# =============================================================================

# The block is placed from the netlist of the RTL before the SRAM reset mend
# (flow/layout_base.patch), because global placement of the mended netlist
# put the forwarding loop's operand groups up to 530 um wide and missed setup
# by 0.447 ns (r58). This script, run right after global placement, gives the
# placed netlist the mend. Sign-off proves the final netlist against the
# synthesized current RTL and against the RTL itself.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set and2   [[ord::get_db] findMaster sg13g2_and2_1]

proc mend_cells {pattern count} {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
            lappend cells [sta::sta_to_db_inst $cell]
        }
    }
    if {[llength $cells] != $count} {
        error "reset mend: $pattern matches [llength $cells] scan flip-flops, not $count"
    }
    return $cells
}

proc mend_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "reset mend: net $name exists"
    }
    return $net
}

proc mend_gate {name x y a b} {
    set inst [odb::dbInst_create [ord::get_db_block] $::and2 $name]
    if {$inst eq "NULL"} {
        error "reset mend: instance $name exists"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $a
    [$inst findITerm B] connect $b
    set output [mend_net ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

# The single tie-high cell that synthesis leaves, shared out later in place.tcl
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        lappend tie_nets [[$inst findITerm L_HI] getNet]
    }
}
if {[llength $tie_nets] != 1} {
    error "reset mend: [llength $tie_nets] tie-high cells, expected the one from synthesis"
}
set tie_high [lindex $tie_nets 0]

# -----------------------------------------------------------------------------
# Request state cleared at the clock edge
# -----------------------------------------------------------------------------

# Each register's next state is ANDed with its own reset pin's net, the core
# reset leaf beside it, and the reset pin is tied high. The local advance
# flag is stored inverted (conflict_q), so clearing it sets advance.
set clear_groups {
    {u_core.e1_memory*}                         2
    {u_scratchpad.advance$*}                    1
    {u_scratchpad.freeze$*}                     1
    {u_scratchpad.e2_set3*}                     6
    {u_scratchpad.u_dma_queue.entry_valid*}     4
    {u_scratchpad.u_dma_queue.read_pointer*}    2
    {u_scratchpad.u_dma_queue.write_pointer*}   2
    {u_scratchpad.u_dma_queue.access_upper$*}   1
    {u_ctrl_regs.bank_map$*}                    1
}
set cleared 0
foreach {pattern count} $clear_groups {
    foreach flop [mend_cells $pattern $count] {
        set data  [$flop findITerm D]
        set reset [$flop findITerm RESET_B]
        set data_net  [$data getNet]
        set reset_net [$reset getNet]
        lassign [$flop getLocation] x y
        $data disconnect
        $reset disconnect
        $data connect [mend_gate reset_clear_$cleared $x $y $data_net $reset_net]
        $reset connect $tie_high
        incr cleared
    }
}
puts "reset mend: $cleared registers cleared at the clock edge"

# -----------------------------------------------------------------------------
# Address and data registers without reset
# -----------------------------------------------------------------------------

set hold_groups {
    {u_core.u_operand.g_unit_register[2].u_register.q*}  64
    {u_core.u_operand.g_unit_register[3].u_register.q*}  64
    {u_core.g_e1[2].g_shift_slot.u_register.q*}          0
    {u_core.g_e1[3].g_shift_slot.u_register.q*}          0
}
set held 0
foreach {pattern count} $hold_groups {
    if {$count == 0} {
        set count [llength [get_cells -quiet $pattern -filter "ref_name =~ sg13g2_sdf*"]]
        if {$count < 40} {
            error "reset mend: $pattern matches $count scan flip-flops, expected 40 or more"
        }
    }
    foreach flop [mend_cells $pattern $count] {
        set reset [$flop findITerm RESET_B]
        $reset disconnect
        $reset connect $tie_high
        incr held
    }
}
puts "reset mend: $held registers without reset"

# -----------------------------------------------------------------------------
# SRAM enables gated by the reset pin
# -----------------------------------------------------------------------------

# The gate takes the port's own net, so that the path from rst_core_n to
# A_MEN is a plain combinational path under the reset's max delay. The
# electrical repair in place.tcl buffers the new wire.
set reset_port [$block findBTerm rst_core_n]
if {$reset_port eq "NULL"} {
    error "reset mend: no port rst_core_n"
}
set reset_pin_net [$reset_port getNet]
set gated 0
foreach macro [get_cells -quiet u_scratchpad.g_sram*.u_sram.u_macro] {
    set inst   [sta::sta_to_db_inst $macro]
    set enable [$inst findITerm A_MEN]
    set enable_net [$enable getNet]
    lassign [$enable getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    $enable disconnect
    $enable connect [mend_gate reset_enable_$gated $x $y $enable_net $reset_pin_net]
    incr gated
}
if {$gated != 6} {
    error "reset mend: $gated SRAM enables gated, not 6"
}
puts "reset mend: $gated SRAM enables gated by rst_core_n"
