# =============================================================================
# tie_cells.tcl : Tie cells shared by nearby loads
# =============================================================================

# Every instance of each tie cell is replaced by tie cells that each drive up
# to tie_fanout loads lying within one square of tie_window um, placed at
# their loads' centre. Output ports on a tie net keep the original cell.
set tie_fanout 8
set tie_window 25.0

proc share_tie_cells {master_name port_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "tie cells: no master $master_name"
    }
    set window [expr {round($::tie_window * $dbu)}]

    # Loads of every tie cell of this kind, by window
    set old_ties {}
    set bins [dict create]
    set loads 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set output [$inst findITerm $port_name]
        if {$output eq "NULL"} {
            error "tie cells: $master_name has no pin $port_name"
        }
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lappend old_ties $inst
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set location [[$iterm getInst] getLocation]
                lassign $location x y
            }
            dict lappend bins "[expr {$x / $window}] [expr {$y / $window}]" [list $iterm $x $y]
            incr loads
        }
    }

    # One tie cell for each group of up to tie_fanout loads in a window
    set created 0
    dict for {bin members} $bins {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $::tie_fanout} {
            set group [lrange $members $first [expr {$first + $::tie_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
            }
            set name "tie_shared_${master_name}_$created"
            set inst [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block "${name}_net"]
            $net setSigType SIGNAL
            [$inst findITerm $port_name] connect $net
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr created
        }
    }

    # The old cells keep only output ports; otherwise they go with their nets.
    set removed 0
    foreach inst $old_ties {
        set net [[$inst findITerm $port_name] getNet]
        if {[llength [$net getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    puts "tie cells: $master_name, $loads loads on [llength $old_ties] cells now on $created cells, $removed removed"
    if {$loads > 0 && $created == 0} {
        error "tie cells: no $master_name cell created for $loads loads"
    }
}
