# =============================================================================
# r32_recover_area.tcl : Power recovery on a placed database (trial)
# =============================================================================
#
# Trial r32 (runs/r25_r33_closure_trials.rst). Downsizes cells on paths with
# slack after placement and prints the cell area and slow-corner slack
# before and after. Nothing is saved.
#
#   FLOW_BUILD=<build>/flow THREADS=4 openroad -exit -no_init -threads 4 runs/trials/r32_recover_area.tcl

source flow/setup.tcl
load_stage 5_place
estimate_parasitics -placement

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match *fill* [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
        }
    }
    return $area
}

puts [format "before: area %.0f wns %.3f tns %.2f" [cell_area] [worst_slack -max] [total_negative_slack -max]]
repair_timing -recover_power 100 -setup_margin 0.1
puts [format "after:  area %.0f wns %.3f tns %.2f" [cell_area] [worst_slack -max] [total_negative_slack -max]]
