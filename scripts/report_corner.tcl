# =============================================================================
# report_corner.tcl : One timing corner for the report scripts
# =============================================================================

# The flow's own setup knows only the slow and fast corners it repairs at.
# The reports also read the typical corner of the hand-off views, so they
# load their corner here, one corner a session as in flow/views.tcl.
set build        $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram         RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count $::env(THREADS)

# Corner   stdcell Liberty                   SRAM suffix
set corner_files {
    slow   {sg13g2_stdcell_slow_1p08V_125C   _slow_1p08V_125C}
    typ    {sg13g2_stdcell_typ_1p20V_25C     _typ_1p20V_25C}
    fast   {sg13g2_stdcell_fast_1p32V_m40C   _fast_1p32V_m55C}
}
if {[llength $corners] != 1 || ![dict exists $corner_files $corners]} {
    error "report corner '$corners' is not one of [dict keys $corner_files]"
}
define_corners $corners
lassign [dict get $corner_files $corners] cells macro
foreach library [list $platform_dir/lib/$cells.lib $sram_dir/lib/$sram$macro.lib] {
    if {![file isfile $library]} {
        error "library $library not found"
    }
    read_liberty -corner $corners $library
}

# Scan controls free, as in the flow
proc read_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
