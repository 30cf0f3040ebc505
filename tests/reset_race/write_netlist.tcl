# =============================================================================
# write_netlist.tcl : Gate netlist and SDF of one database for the race test
# =============================================================================

set database $::env(RACE_ODB)
set out      $::env(RACE_OUT)
set spef     $::env(RACE_SPEF)
set clock    $::env(RACE_CLOCK)
set corners  $::env(RACE_CORNER)

# Liberty of one corner and read_constraints
source scripts/report_corner.tcl

read_db $database
read_constraints

# OpenSTA leaves preset and clear arcs out of timing by default, and the SDF
# then gives every asynchronous clear a delay of zero. The test is about the
# arrival of those clears.
set sta_preset_clear_arcs_enabled 1

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
if {$clock eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# Every pin that the clock reaches through gates and buffers. For an ideal
# clock the driver removes these delays from the SDF, so that the simulation
# sees the clock as the placement's timing does.
set network [open $out/clock_network.txt w]
set nets    [list [get_nets clk]]
set visited {}
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        puts $network "sink [get_full_name $pin]"
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv|dly)} $master]} {
            continue
        }
        puts $network "cell [get_full_name $cell] $master"
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
                lappend nets $next
            }
        }
    }
}
close $network

# -----------------------------------------------------------------------------
# Netlist and delays
# -----------------------------------------------------------------------------

# Fill, decap and antenna cells have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/vdp.v
write_sdf -divider . -include_typ -digits 4 -no_timestamp $out/vdp.sdf

puts "race: [llength [get_cells *]] instances in the database, [dict size $visited] clock nets"
