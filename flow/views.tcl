# =============================================================================
# views.tcl : Hand-off views of the routed block
# =============================================================================

set build $::env(FLOW_BUILD)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views $build/reports

# Input and output checks
proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views: input $path is missing or empty"
    }
}

proc require_view {path pattern} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views: $path was not written"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -- $pattern $text]} {
        error "views: $path holds no '$pattern'"
    }
    return $text
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Without VIEW_CORNER the session writes the abstract, the netlist and the
# constraints. With it, the session writes that corner's parasitics and
# timing model and nothing else.
set corner     [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extract"}]

# Corner   stdcell Liberty                   SRAM suffix        supply  RC scale
set corner_files {
    slow   {sg13g2_stdcell_slow_1p08V_125C   _slow_1p08V_125C   1.08    1.12}
    typ    {sg13g2_stdcell_typ_1p20V_25C     _typ_1p20V_25C     1.20    1.00}
    fast   {sg13g2_stdcell_fast_1p32V_m40C   _fast_1p32V_m55C   1.32    0.88}
}

if {$corner eq ""} {
    set corners {slow fast}
} elseif {[dict exists $corner_files $corner]} {
    set corners [list $corner]
} else {
    error "views: VIEW_CORNER is '$corner', not one of [dict keys $corner_files]"
}
if {$parasitics ni {extract estimate}} {
    error "views: VIEW_PARASITICS is '$parasitics', not extract or estimate"
}

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram         RM_IHPSG13_1P_256x32_c2_bm_bist

define_corners {*}$corners
foreach name $corners {
    lassign [dict get $corner_files $name] cells macro
    foreach library [list $platform_dir/lib/$cells.lib $sram_dir/lib/$sram$macro.lib] {
        require_file $library
        read_liberty -corner $name $library
    }
}

require_file $build/9_final.odb
read_db $build/9_final.odb

# Placement estimates stand in for extraction only when testing on a
# database that is not routed yet.
proc estimate_wires {} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# =============================================================================
# Design views
# =============================================================================

if {$corner eq ""} {
    file delete $views/vdp.lef $views/vdp.v $views/vdp.sdc

    # Parasitics for the clock arrivals
    if {$parasitics eq "estimate"} {
        estimate_wires
    } else {
        foreach name $corners {
            require_file $views/vdp_$name.spef
            read_spef -corner $name $views/vdp_$name.spef
        }
    }

    # -------------------------------------------------------------------------
    # Abstract
    # -------------------------------------------------------------------------

    # The chip may route only on TopMetal2 over the block, so every layer
    # that the block uses is blocked over its whole outline. A cut-out
    # abstract would offer the gaps between the block's wires and fill.
    write_abstract_lef -bloat_occupied_layers $views/vdp.lef
    require_view $views/vdp.lef {MACRO vdp}

    # -------------------------------------------------------------------------
    # Netlist
    # -------------------------------------------------------------------------

    # Fill and decap cells have no signal pin and are left out. Antenna
    # diodes stay, because they load routed nets and the SPEF names their
    # pins.
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/vdp.v
    require_view $views/vdp.v {module vdp \(}

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------

    # The port budgets are resolved against this layout's tree and written
    # out as plain SDC, with the reference register of each budget named,
    # because func.sdc needs the sign-off helper and a routed database to
    # find them. Both sign-off corners are loaded, so each reference is the
    # register nearest the mean arrival at both.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/vdp.sdc
    require_view $views/vdp.sdc {create_generated_clock -name clk_ctrl}

    exit
}

# =============================================================================
# Corner views
# =============================================================================

lassign [dict get $corner_files $corner] cells macro supply rc_scale
set spef  $views/vdp_$corner.spef
set model $views/vdp_$corner.lib
file delete $spef $model

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform's rules hold one nominal corner. Sign-off times the slow
# corner with 12% more capacitance and the fast corner with 12% less, and
# the SPEF is scaled the same way.
if {$parasitics eq "estimate"} {
    estimate_wires
} else {
    set rules $platform_dir/IHP_rcx_patterns.rules
    require_file $rules
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $spef
    require_view $spef {\*D_NET}
    read_spef $spef
}

# -----------------------------------------------------------------------------
# Constraints for the model
# -----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc from that
# port, and the clock port's into every clocked arc. OpenSTA cannot remove
# a driving cell once set, so the model reads a copy of func.sdc without it.
set stream [open constraints/func.sdc]
set text [read $stream]
close $stream
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
if {[string first set_driving_cell $text] >= 0} {
    error "views: func.sdc sets a driving cell in a form that cannot be left out"
}
set model_sdc $build/reports/views_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $text
close $stream

# A Liberty arc can refer only to a clock port, so the model drops clk_ctrl
# and times the AXI4-Lite ports against clk through the control clock
# gate. Deleting a clock that budgets name with a reference register crashes
# OpenSTA, so the constraints are read as before the tree and the clocks
# are propagated afterwards. The model replaces the port budgets by its own
# in any case.
set ::clock_tree_built 0
read_sdc $model_sdc
delete_generated_clock [get_clocks clk_ctrl]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The raw model is kept aside until it has passed the checks below.
set raw_model $build/reports/views_$corner.lib
write_timing_model -library_name vdp_$corner -cell_name vdp $raw_model
set text [require_view $raw_model {timing_type : setup_rising}]

# The model lists the supply ports as signal inputs. They are rewritten as
# supply pins so that the cell's signal pins are those of the netlist.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER  { dict set supplies [$bterm getName] [list primary_power $supply] }
        GROUND { dict set supplies [$bterm getName] [list primary_ground 0.0] }
    }
}
set voltage_map ""
dict for {name entry} $supplies {
    lassign $entry type volts
    set pattern [string map [list NAME $name] \
        {^([ \t]*)pin\("NAME"\) \{\n[ \t]*direction : input;\n[ \t]*capacitance : [0-9.]+;}]
    set found [regsub -line $pattern $text \
        "\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;" text]
    if {!$found} {
        error "views: supply port $name is not in $raw_model as expected"
    }
    append voltage_map "  voltage_map($name, $volts);\n"
}
if {![regsub -line {^([ \t]*nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text]} {
    error "views: $raw_model gives no nominal voltage"
}

# Every output leaves a flip-flop, so an output without an arc means that
# its clock was lost.
set pin ""
set outputs {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> group name]} {
        set pin [expr {$group eq "pin" ? $name : ""}]
    } elseif {$pin ne "" && [string match {*direction : output;*} $line]} {
        dict set outputs $pin 0
    } elseif {[dict exists $outputs $pin] && [string match {*timing()*} $line]} {
        dict set outputs $pin 1
    }
}
set unclocked [dict keys [dict filter $outputs value 0]]
if {![dict size $outputs] || [llength $unclocked]} {
    error "views: $raw_model has no arc to [llength $unclocked] of [dict size $outputs] outputs: [lrange $unclocked 0 9]"
}

# Hand-off copy
set stream [open $model w]
puts -nonewline $stream $text
close $stream
