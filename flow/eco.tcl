# =============================================================================
# eco.tcl : Timing repair on the routed database
# =============================================================================

source flow/setup.tcl
load_stage 8_route 1

# Fill cells leave room for resized cells. They are taken out before the
# parasitics are read, since removing them later leaves the estimator in an
# inconsistent state (EST-0104).
remove_fillers

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The rules hold one nominal corner. The slow corner is timed with 12% more
# capacitance and the fast corner with 12% less, as in the hand-off views.
set rules $platform_dir/IHP_rcx_patterns.rules
foreach {corner scale} {slow 1.12 fast 0.88} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_$corner.spef
}

source flow/report.tcl
report_stage eco_before

# -----------------------------------------------------------------------------
# Net signatures
# -----------------------------------------------------------------------------

# A net is routed again when a pin was added or removed, or when a cell on
# it was moved or resized.
set block [ord::get_db_block]
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only sizing and pin swapping, which add no net. Buffering inside
# incremental routing stopped with RSZ-0074 on the routed r11 block and with
# GRT-0229 at global route, and hold passed at sign-off without a change
# (r12), so no hold repair runs here.
#
# The resizer takes the parasitics of the nets it changes from incremental
# global routing, and without it stopped with a segmentation fault (r13
# trial). Incremental routing is opened for that alone and not ended, since
# ending it turned the routed wires of the off-grid SRAM and port pins into
# guides that detailed routing then rejected as non-orthogonal (DRT-1010,
# r13 trials). Detailed routing then follows the guides of 7_groute.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Every signal net loses its wires and is routed again along the guides of
# the global route, which still cover the pins after legalization. Routing
# only the changed nets failed in a new session: detailed routing read its
# own off-grid jogs at the SRAM and port pins back as non-orthogonal wires
# and stopped (DRT-1010), and with those nets cleared as well it laid new
# tracks over the kept wires and reached 364,754 violations in its first
# pass (r13 trials).
set changed 0
set after [net_signatures]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr changed
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed nets changed, every signal net routed again"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# The rerouted block is checked for antennas but not repaired. On r17 the
# routing after a round of diodes laid new tracks over the kept wires and
# had 72,980 violations after 45 minutes of its first pass, where the whole
# reroute before it had ended clean in 25 minutes.
check_antennas -report_file $build/reports/eco_antenna.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach {corner scale} {slow 1.12 fast 0.88} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_$corner.spef
}
report_stage eco

save_stage 8_eco
