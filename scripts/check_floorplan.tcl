# =============================================================================
# check_floorplan.tcl : Placed design against floorplan and scan targets
# =============================================================================

set build    $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram  RM_IHPSG13_1P_256x32_c2_bm_bist
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Targets
set utilization_target 46.0
set utilization_margin 4.0
set aspect_target      1.6
set channel_range      {85.0 100.0}
set halo               10.0
set gap_min            100.0
set chain_count        8
set chain_spread       0.25
set pin_layers         {Metal2 Metal4}
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
    fail [format "outline aspect %.3f, not %.1f:1 with the wide edge north" $aspect $aspect_target]
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
# The target holds after the tree and repair, which added 2.5 points on r10,
# so the placed design lies at most that margin below it.
if {$utilization > $utilization_target || $utilization < $utilization_target - $utilization_margin} {
    fail [format "utilization %.1f %%, not within %.0f points below the %.0f %% target" $utilization $utilization_margin $utilization_target]
}

# -----------------------------------------------------------------------------
# SRAM band
# -----------------------------------------------------------------------------

set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram} {
        fail "unexpected macro [$inst getName]"
        continue
    }
    lappend srams $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is not fixed"
    }
}
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs, not six"
}
foreach first $srams {
    foreach second $srams {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# The lower row sits on the south core edge mirrored (pins north), the upper
# row unmirrored (pins south), across the memory channel.
set lower {}
set upper {}
foreach inst $srams {
    if {[[$inst getBBox] yMin] == [$core yMin]} {
        lappend lower $inst
        if {[$inst getOrient] ne "MX"} {
            fail "[$inst getName] in the lower row is [$inst getOrient], not MX"
        }
    } else {
        lappend upper $inst
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] in the upper row is [$inst getOrient], not R0"
        }
    }
}
if {[llength $lower] != 3 || [llength $upper] != 3} {
    fail "rows hold [llength $lower] and [llength $upper] SRAMs, not three and three"
} else {
    set channel [um [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
    lassign $channel_range low high
    if {$channel < $low || $channel > $high} {
        fail [format "memory channel %.1f um, outside %.0f to %.0f um" $channel $low $high]
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Upper-row gaps of at least 100 um, each under a soft blockage, and one gap
# wide corridor under a soft blockage at each end of the row
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
if {[llength $upper] == 3} {
    set upper [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $upper]
    set spans {}
    foreach inst $upper {
        lappend spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set first_gap  [expr {[lindex $spans 2] - [lindex $spans 1]}]
    set second_gap [expr {[lindex $spans 4] - [lindex $spans 3]}]
    if {min($first_gap, $second_gap) < round($gap_min * $dbu) || abs($first_gap - $second_gap) > $dbu} {
        fail [format "upper-row gaps %.1f and %.1f um, not equal and at least %.0f um" [um $first_gap] [um $second_gap] $gap_min]
    }
    set corridors [list [expr {max([lindex $spans 0] - $first_gap, [$core xMin])}] [lindex $spans 0] \
                        [lindex $spans 1] [lindex $spans 2] [lindex $spans 3] [lindex $spans 4] \
                        [lindex $spans 5] [expr {min([lindex $spans 5] + $first_gap, [$core xMax])}]]
    foreach {left right} $corridors {
        set covered 0
        foreach box $soft {
            if {[$box xMin] <= $left && [$box xMax] >= $right} {
                set covered 1
            }
        }
        if {!$covered} {
            fail [format "no soft blockage over the gap from %.1f to %.1f um" [um $left] [um $right]]
        }
    }
}

set halo_dbu [expr {round($halo * $dbu)}]
set inside 0
foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $srams {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo_dbu && [$cell xMax] > [$box xMin] - $halo_dbu &&
            [$cell yMin] < [$box yMax] + $halo_dbu && [$cell yMax] > [$box yMin] - $halo_dbu} {
            incr inside
        }
    }
}
if {$inside} {
    fail "$inside cells inside the $halo um SRAM halos"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Group rank of a port, west to east: AXI4-Lite, bundle slots 0 to 3, flags,
# clock, resets, scan, DMA.
set slot_bits {bundle_slot_valid 1 bundle_opcode 8 bundle_dst 5 bundle_src_a 5 bundle_src_b 5 bundle_imm 16}
proc rank {name} {
    regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit
    if {[string match axi_* $base]}                    { return 0 }
    if {$base in {bundle_valid bundle_ready}}          { return 1 }
    if {[dict exists $::slot_bits $base]}              { return [expr {2 + $bit / [dict get $::slot_bits $base]}] }
    if {[string match flags_* $base]}                  { return 6 }
    if {[string match clk* $base]}                     { return 7 }
    if {[string match rst_* $base]}                    { return 8 }
    if {[string match scan_* $base]}                   { return 9 }
    if {[string match dma_* $base]}                    { return 10 }
    return -1
}

set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not $supply_pin_layer"
                }
            }
        }
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "port $name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] != [$die yMax]} {
        fail "port $name is not on the north edge"
    }
    if {[[$box getTechLayer] getName] ni $pin_layers} {
        fail "port $name on [[$box getTechLayer] getName], not a vertical layer"
    }
    if {[rank $name] < 0} {
        fail "port $name belongs to no pin group"
    }
    lappend placed [list [$box xMin] [rank $name] $name]
}
set previous {}
foreach pin [lsort -integer -index 0 $placed] {
    if {$previous ne "" && [lindex $pin 1] < [lindex $previous 1]} {
        fail "port [lindex $pin 2] lies east of [lindex $previous 2], out of group order"
    }
    set previous $pin
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Loads of a net, looking through buffers and inverters that repair added.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        dict set flops $inst 0
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        fail "[$inst getName] ($master) is not a scan flop"
    }
}

set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        set ends ""
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$index\]"} {
                    set ends $sink
                }
            } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                set next [$sink getInst]
            }
        }
        if {$ends ne "" || $next eq ""} break
        if {![dict exists $flops $next] || [dict get $flops $next]} {
            fail "chain $index meets [$next getName] twice or off the scan flops"
            break
        }
        dict set flops $next 1
        incr length
        set last $next
        set net ""
        foreach pin {Q_N Q} {
            set iterm [$next findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach sink [sinks [$iterm getNet]] {
                if {[string match *dbBTerm* $sink] || [[$sink getMTerm] getName] eq "SCD"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne ""} break
        }
        if {$net eq ""} {
            fail "chain $index stops at [$next getName]"
            break
        }
    }
    if {$ends eq ""} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne ""} {
        foreach sink [sinks [[$last findITerm Q] getNet]] {
            if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "D" &&
                [string match -nocase *sync* [[$sink getInst] getName]]} {
                fail "chain $index ends on the synchronizer stage [$last getName]"
            }
        }
    }
    lappend lengths $length
}
set unchained 0
dict for {inst seen} $flops {
    if {!$seen} {
        incr unchained
    }
}
if {$unchained} {
    fail "$unchained scan flops are in no chain"
}
if {[llength $lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    puts "scan chain lengths: $lengths"
    foreach length $lengths {
        if {abs($length - $mean) > $chain_spread * $mean} {
            fail "chain length $length is more than [expr {round(100 * $chain_spread)}] % off the mean [format %.0f $mean]"
        }
    }
}

# Scan controls reach clock gates and flop pins only through buffers, never
# a flop's data input.
foreach port {scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "$port is missing or unconnected"
        continue
    }
    foreach sink [sinks [$bterm getNet]] {
        if {![string match *dbBTerm* $sink] && [is_scan_flop [$sink getInst]] && [[$sink getMTerm] getName] ne "SCE"} {
            fail "$port reaches [[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
    }
}
set enable_pins 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "SCE" && [is_scan_flop [$sink getInst]]} {
        incr enable_pins
    }
}
if {$enable_pins != [dict size $flops]} {
    fail "scan_en reaches $enable_pins of [dict size $flops] scan enables"
}

# -----------------------------------------------------------------------------
# Supplies and layers
# -----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    fail "$open_supply supply pins are not on a supply net"
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fail "supply [$net getName] uses TopMetal2"
                break
            }
        }
    }
}

foreach script {flow/global_route.tcl flow/detail_route.tcl} {
    set text [read [set file [open $script]]]
    close $file
    if {![regexp -- "-signal Metal\\d-$top_signal_layer\\M" $text]} {
        fail "$script does not keep signals at or below $top_signal_layer"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
