# =============================================================================
# cut_resistances.tcl : The kit's via resistances, for extraction
# =============================================================================

# The stages' wire settings (setRC.tcl, scale_wire_rc) write their via
# resistances into the database, a tenth of the kit's. The cut layers get
# the kit's values from its technology LEF again before extraction, as the
# sign-off extraction sets them. On r24 the restored values changed no
# extracted resistance by more than 0.6 ohm against r21's views.
proc kit_cut_resistances {} {
    set stream [open $::platform_dir/lef/sg13g2_tech.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set found 0
    set layer ""
    set cut 0
    foreach line $lines {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer ne "NULL"} {
                $tech_layer setResistance $ohms
                incr found
            }
            set cut 0
        }
    }
    if {$found < 6} {
        error "cut resistances: found the resistance of $found cut layers in the technology LEF, expected 6 or more"
    }
}
