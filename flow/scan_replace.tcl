# =============================================================================
# scan_replace.tcl : Swap every flop for its scan twin
# =============================================================================

source flow/setup.tcl
load_stage 2_floorplan

# This runs before the power grid because the scan swap crashes on IHP once
# the grid is built.

set block [ord::get_db_block]
set db    [ord::get_db]
set twin  {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
           sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The scan masters have two more pins, so odb cannot swap them in place. Each
# flop is rebuilt under its own name with its connections.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twin $master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Any other sequential cell would be left out of the chains.
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        puts "not a scan flop: [$inst getName] ($master)"
        incr plain
    }
}
if {$plain} {
    error "$plain sequential cells have no scan twin"
}

puts "scan flops: $swapped"
set report [open $build/reports/scan_replace.txt w]
puts $report "scan flops $swapped"
close $report

save_stage 3_scan
