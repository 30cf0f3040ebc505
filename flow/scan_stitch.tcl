# =============================================================================
# scan_stitch.tcl : Eight scan chains ordered by placement
# =============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_count 8
set band        20.0
set fanout_max  8

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name already exists"
    }
    return $net
}

# -----------------------------------------------------------------------------
# Chain outputs
# -----------------------------------------------------------------------------

# A flop whose Q already has eight loads (the register file bits) feeds the
# chain from Q_N, so the chain adds no load to Q. Flops without Q_N move to
# sg13g2_sdfrbp_1 for that, and the chain inverts there.
set flops {}
set inverted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [sink_count $q_net] >= $fanout_max} {
        if {$master eq "sg13g2_sdfrbpq_1" || $master eq "sg13g2_sdfrbpq_2"} {
            set name        [$inst getName]
            set location    [$inst getLocation]
            set connections {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] $name]
            foreach {pin net} $connections {
                [$inst findITerm $pin] connect $net
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
        dict set output $inst Q_N
        incr inverted
    } else {
        dict set output $inst Q
    }
    lappend flops $inst
}

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# A synchronizer stage that only feeds the next stage stays directly ahead of
# it in its chain, so no chain ends on a first stage and no first stage drives
# anything else through the chain.
set next_stage {}
set later_stage {}
foreach inst $flops {
    if {![string match -nocase *sync* [$inst getName]]} continue
    set net [[$inst findITerm [dict get $output $inst]] getNet]
    if {[dict get $output $inst] ne "Q" || $net eq "NULL" || [sink_count $net] != 1} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            set load [$iterm getInst]
            if {[string match sg13g2_sdf* [[$load getMaster] getName]]} {
                dict set next_stage $inst $load
                dict set later_stage $load 1
            }
        }
    }
}

set units {}
foreach inst $flops {
    if {[dict exists $later_stage $inst]} continue
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
        lappend unit [dict get $next_stage [lindex $unit end]]
    }
    lappend units [list {*}[centre $inst] $unit]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# The block is cut into eight upright strips of equal flop count. Each chain
# starts at the north edge, snakes south through the west half of its strip
# and returns north through the east half, ending beside its scan_out pin.
set dbu       [$block getDbUnitsPerMicron]
set band_dbu  [expr {round($band * $dbu)}]
set units     [lsort -integer -index 0 $units]
set per_chain [expr {double([llength $flops]) / $chain_count}]

proc snake {units downward} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $::band_dbu}]
        set key [expr {$downward ? -$row : $row}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $key $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set chains {}
set strip  {}
set filled 0
foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round($per_chain * ([llength $chains] + 1)) || $unit eq [lindex $units end]} {
        set middle [expr {[llength $strip] / 2}]
        set west   [snake [lrange $strip 0 [expr {$middle - 1}]] 1]
        set east   [snake [lrange $strip $middle end] 0]
        set order  {}
        foreach item [concat $west $east] {
            lappend order {*}[lindex $item 2]
        }
        lappend chains $order
        set strip {}
    }
}
if {[llength $chains] != $chain_count} {
    error "stitching made [llength $chains] chains, not $chain_count"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in\[$index\]"]
        $scan_in connect $net
    }
    puts $report "chain $index length [llength $chain]"
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set pin  [dict get $output $inst]
        set out  [$inst findITerm $pin]
        set net  [$out getNet]
        if {$net eq "NULL"} {
            set net [new_net "[$inst getName]_scan"]
            $out connect $net
        }
        puts $report "  [$inst getName] $pin"
    }

    # The port was tied low in the RTL; its tie cell goes once nothing else
    # uses it.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [sink_count $tied] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    incr index
}
close $report
puts "scan chains: $chain_count, [llength $flops] flops, $inverted taken from Q_N"
