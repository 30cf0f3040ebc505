# =============================================================================
# r47_apply_area_list.tcl : A list of area changes applied at once, timed afresh
# =============================================================================
#
# Trial measurement (runs/r48_r50_area.rst). Reads the list that
# r47_area_whatif.tcl writes (<prefix>_kept.txt: "D name old -> new, ..."
# for data cells, "C name ..." for leaf clock buffers, which go to buf_8),
# applies the kinds named in KINDS in a new session and reports the timing
# and the worst setup paths. With ENDPOINT and STARTPIN set it reports that
# path before and after instead, with its input pins. From a build
# repository root:
#   DB=<odb> SPEF_SLOW=<spef> SPEF_FAST=<spef> KEPT=<list> KINDS="D C" OUT=<prefix> \
#       FLOW_BUILD=<dir> THREADS=2 openroad -exit -no_init -threads 2 runs/trials/r47_apply_area_list.tcl

source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc figures {tag} {
    hold_scan_controls
    set setup [worst_slack -corner slow -max]
    set tns   [total_negative_slack -corner slow -max]
    free_scan_controls
    set hold  [worst_slack -corner fast -min]
    puts [format "%-8s setup %.4f ns, tns %.3f ns, hold %.4f ns (both corners loaded)" $tag $setup $tns $hold]
}

proc report_path {file} {
    hold_scan_controls
    if {[info exists ::env(ENDPOINT)]} {
        report_checks -path_delay max -corner slow -through [get_pins $::env(STARTPIN)] \
            -to [get_pins $::env(ENDPOINT)] -fields {slew cap input_pin} -digits 4 > $file
    } else {
        report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap} -digits 4 > $file
    }
}

figures before
report_path $::env(OUT)_before.txt
set stream [open $::env(KEPT)]
set applied {D 0 C 0}
while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    if {[lsearch -exact $::env(KINDS) $kind] < 0} continue
    if {$kind eq "D"} {
        set master [string trimright [lindex $line 4] ,]
    } else {
        set master sg13g2_buf_8
    }
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} {
        error "no library cell $master in: $line"
    }
    replace_cell [get_cells [lindex $line 1]] $lib_cell
    dict incr applied $kind
}
close $stream
puts "applied: [dict get $applied D] data cells, [dict get $applied C] clock buffers"
figures after
report_path $::env(OUT)_after.txt
