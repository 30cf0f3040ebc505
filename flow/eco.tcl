# =============================================================================
# eco.tcl : Timing repair on the routed database
# =============================================================================

source flow/setup.tcl
load_stage 8_route 1

# Fill cells leave room for repair buffers. They are taken out before the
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

global_route -start_incremental

# Routing moved the SRAM clock pins about 0.3 ns behind the operand
# registers that drive their data inputs, whose hold time is 0.87 ns at the
# slow corner, so about 300 endpoints missed hold after detailed routing
# (r11) while setup kept 0.87 ns. Hold is repaired here with extracted
# parasitics, and setup only where it fails. The unbuffering move is left
# out: at global route, repair_timing inside incremental routing stopped
# with GRT-0229, and removed buffers are the one move that deletes nets.
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap,buffer" -max_buffer_percent 1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

repair_antennas -iterations 3 -ratio_margin 30
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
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
