# =============================================================================
# r47_area_whatif.tcl : The ECO's area steps on a routed block, without routing
# =============================================================================
#
# Trial measurement (runs/r48_r50_area.rst): flow/area_recovery.tcl's data
# step (threshold 0.25 ns, keep 0.10 ns, fraction 0.90) and leaf clock step
# (buf_8) on a routed database with its scaled slow and fast SPEFs, with the
# figures before and after each and the electrical violators before and
# after. From a build repository root:
#   DB=<odb> SPEF_SLOW=<spef> SPEF_FAST=<spef> OUT=<prefix> FLOW_BUILD=<dir> THREADS=4 \
#       openroad -exit -no_init -threads 4 runs/trials/r47_area_whatif.tcl

source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source flow/area_recovery.tcl
proc figs {tag} {
  hold_scan_controls
  set s [worst_slack -corner slow -max]; set t [total_negative_slack -corner slow -max]
  free_scan_controls
  set h [worst_slack -corner fast -min]
  puts [format "FIG %-12s setup %.4f tns %.3f hold %.4f" $tag $s $t $h]
}
figs base
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $::env(OUT)_viol_base.txt
set t0 [clock seconds]
hold_scan_controls
set d [area_recover_data 0.25 0.10 0.90]
puts [format "DATA cand %d kept %d gain %.0f in %d s" [lindex $d 0] [llength [lindex $d 1]] [lindex $d 2] [expr {[clock seconds]-$t0}]]
figs data
set t0 [clock seconds]
free_scan_controls
set c [area_recover_clock 0.10 0.03 sg13g2_buf_8]
puts [format "CLOCK cand %d kept %d gain %.0f in %d s" [lindex $c 0] [llength [lindex $c 1]] [lindex $c 2] [expr {[clock seconds]-$t0}]]
figs clock
set f [open $::env(OUT)_kept.txt w]
foreach l [lindex $d 1] { puts $f "D $l" }
foreach l [lindex $c 1] { puts $f "C $l" }
close $f
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $::env(OUT)_viol.txt
puts "violators: [exec wc -l $::env(OUT)_viol.txt] base [exec wc -l $::env(OUT)_viol_base.txt]"
