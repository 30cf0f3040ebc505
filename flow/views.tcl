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

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Without VIEW_CORNER the session writes the abstract, the netlist and the
# scan chains. With it, the session writes that corner's parasitics, its
# functional timing model and the boundary constraints of both modes, or
# with VIEW_MODE=shift the scan shift timing model from those parasitics.
set corner     [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode       [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extract"}]
set database   $build/9_final.odb

# Corner   stdcell Liberty                   SRAM suffix        supply  RC scale
set corner_files {
    slow   {sg13g2_stdcell_slow_1p08V_125C   _slow_1p08V_125C   1.08    1.12}
    typ    {sg13g2_stdcell_typ_1p20V_25C     _typ_1p20V_25C     1.20    1.00}
    fast   {sg13g2_stdcell_fast_1p32V_m40C   _fast_1p32V_m55C   1.32    0.88}
}

if {$corner ne "" && ![dict exists $corner_files $corner]} {
    error "views: VIEW_CORNER is '$corner', not one of [dict keys $corner_files]"
}
if {$mode ni {func shift}} {
    error "views: VIEW_MODE is '$mode', not func or shift"
}
if {$parasitics ni {extract estimate}} {
    error "views: VIEW_PARASITICS is '$parasitics', not extract or estimate"
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram         RM_IHPSG13_1P_256x32_c2_bm_bist

# =============================================================================
# Design views
# =============================================================================

if {$corner eq ""} {
    require_file $database
    read_db $database
    set block [ord::get_db_block]
    file delete $views/vdp.lef $views/vdp.v $views/vdp_chains.txt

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
    # Scan chains
    # -------------------------------------------------------------------------

    # Hold and port repair put buffers and delay cells into the chains after
    # stitching, so each link is traced through them, and an inverter on
    # the way flips the polarity. A link ends at a scan input or at a
    # scan_out port, never at another output that shares a buffer.
    proc chain_links {net parity} {
        set found {}
        set queue [list [list $net $parity]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net parity
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*} [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $parity]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                    lappend found [list flop $inst $parity]
                } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$} $master -> kind]} {
                    set next [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                    if {$next ne "NULL"} {
                        lappend queue [list $next [expr {$kind eq "inv" ? !$parity : $parity}]]
                    }
                }
            }
        }
        return $found
    }

    set chain_text "# vdp scan chains, traced by flow/views.tcl from [file tail $database]\n"
    append chain_text "# chain INDEX SCAN_IN SCAN_OUT length FLOPS inverting 0|1, then one line a flop from\n"
    append chain_text "# scan_in: position, instance, chain output pin, 1 where the flop holds scan_in inverted\n"
    set traced {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            error "views: scan_in\[$index\] is not connected"
        }
        set parity 0
        set flops {}
        set lines {}
        set visited {}
        while 1 {
            set links [chain_links $net $parity]
            if {[llength $links] != 1} {
                set names [lmap link $links {
                    expr {[lindex $link 0] eq "port" ? [lindex $link 1] : [[lindex $link 1] getName]}
                }]
                error "views: chain $index after [llength $flops] flops has [llength $links] successors: $names"
            }
            lassign [lindex $links 0] kind target parity
            if {$kind eq "port"} {
                set scan_out $target
                break
            }
            if {[dict exists $visited [$target getName]]} {
                error "views: chain $index returns to [$target getName]"
            }
            dict set visited [$target getName] 1
            set outputs {}
            foreach pin {Q Q_N} {
                set iterm [$target findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                set onward [chain_links [$iterm getNet] [expr {$pin eq "Q_N" ? !$parity : $parity}]]
                if {[llength $onward]} {
                    lappend outputs $pin
                }
            }
            if {[llength $outputs] != 1} {
                error "views: chain $index continues from [$target getName] through '$outputs'"
            }
            set pin [lindex $outputs 0]
            lappend flops [list [$target getName] $pin]
            lappend lines [format "  %4d %s %s %d" [llength $flops] [$target getName] $pin $parity]
            set net    [[$target findITerm $pin] getNet]
            set parity [expr {$pin eq "Q_N" ? !$parity : $parity}]
        }
        if {$scan_out ne "scan_out\[$index\]"} {
            error "views: chain $index from scan_in\[$index\] ends at $scan_out"
        }
        append chain_text "chain $index scan_in\[$index\] $scan_out length [llength $flops] inverting $parity\n"
        append chain_text [join $lines "\n"] "\n"
        dict set traced $index $flops
    }
    if {[dict size $traced] == 0} {
        error "views: the block has no scan_in port"
    }

    # The trace must give the stitched order, which the shift simulation
    # checks on the final netlist.
    set stitched_file $build/reports/scan_chains.txt
    require_file $stitched_file
    set stitched {}
    set stream [open $stitched_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^chain (\d+) length \d+$} $line -> index]} {
            dict set stitched $index {}
        } elseif {[regexp {^\s+(\S+) (Q|Q_N)$} $line -> name pin]} {
            dict lappend stitched $index [list $name $pin]
        } elseif {[string trim $line] ne ""} {
            error "views: unexpected line in $stitched_file: $line"
        }
    }
    close $stream
    foreach index [lsort -integer [dict keys [dict merge $stitched $traced]]] {
        if {![dict exists $stitched $index] || ![dict exists $traced $index]} {
            error "views: chain $index is only in one of the trace and $stitched_file"
        }
        if {[dict get $stitched $index] ne [dict get $traced $index]} {
            error "views: chain $index as traced differs from $stitched_file"
        }
    }
    write_text $views/vdp_chains.txt $chain_text
    puts "views: [dict size $traced] scan chains traced, as stitched"

    exit
}

# =============================================================================
# Corner views
# =============================================================================

lassign [dict get $corner_files $corner] cells macro supply rc_scale
set spef  $views/vdp_$corner.spef
set model [expr {$mode eq "func" ? "$views/vdp_$corner.lib" : "$views/vdp_${mode}_$corner.lib"}]
set modes {func shift}
if {$mode eq "func"} {
    file delete $spef $model {*}[lmap name $modes {set _ $views/vdp_${name}_$corner.sdc}]
} else {
    file delete $model
}

define_corners $corner
foreach library [list $platform_dir/lib/$cells.lib $sram_dir/lib/$sram$macro.lib] {
    require_file $library
    read_liberty -corner $corner $library
}
require_file $database
read_db $database

# -----------------------------------------------------------------------------
# Constraints for the model
# -----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc from that
# port, and the clock port's into every clocked arc. OpenSTA cannot remove
# a driving cell once set, so the model reads a copy of the mode's
# constraints without it.
require_file constraints/$mode.sdc
set stream [open constraints/$mode.sdc]
set text [read $stream]
close $stream
set driving_cells [regexp -all -inline -line {^[ \t]*set_driving_cell\M.*$} $text]
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
if {[string first set_driving_cell $text] >= 0} {
    error "views: $mode.sdc sets a driving cell in a form that cannot be left out"
}
set model_sdc $build/reports/views_${mode}_$corner.sdc
write_text $model_sdc $text

# A Liberty arc can refer only to a clock port, so the model drops clk_ctrl
# and times the AXI4-Lite ports against clk through the control clock
# gate. Deleting a clock that budgets name with a reference register crashes
# OpenSTA, so the constraints are read as before the tree and the clocks
# are propagated afterwards. The model replaces the port budgets by its own
# in any case.
set ::clock_tree_built 0
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform's rules hold one nominal corner. Sign-off extracts once, with
# the kit's cut resistances, and scales the capacitance of the slow corner's
# SPEF by 1.12 and the fast corner's by 0.88 (its C_UNIT). The views' SPEF is
# extracted and scaled the same way. Placement estimates stand in for
# extraction only when testing on a database that is not routed yet, and
# they follow the propagated clocks, since clock nets of an ideal clock get
# none.
if {$parasitics eq "estimate"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} elseif {$mode ne "func"} {
    require_view $spef {\*D_NET}
    read_spef $spef
} else {
    set rules $platform_dir/IHP_rcx_patterns.rules
    require_file $rules
    source flow/cut_resistances.tcl
    kit_cut_resistances
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $spef
    require_view $spef {\*D_NET}
    read_spef $spef
}

# Registers of each clock, for the reference registers of the budgets once
# clk_ctrl is gone
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict set registers $clock [dict keys $pins]
}
if {[lsort [dict keys $registers]] ne [lsort [lmap object [all_clocks] {get_name $object}]]} {
    error "views: registers found for [dict keys $registers] only"
}
delete_generated_clock [get_clocks clk_ctrl]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The raw model is kept aside until it has passed the checks below.
set raw_model $build/reports/views_${mode}_$corner.lib
set library [expr {$mode eq "func" ? "vdp_$corner" : "vdp_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name vdp $raw_model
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

# The kit's fast SRAM model is characterised at -55 C, against -40 C for
# the cells, so the arcs through the SRAMs are estimates at that corner.
set origin "/* vdp in $mode mode at the $corner corner, written by flow/views.tcl from [file tail $database]"
if {$parasitics eq "estimate"} {
    append origin " with placement estimates in place of extraction"
}
append origin ".\n   SRAM arcs from [file tail $sram$macro.lib]"
if {$corner eq "fast"} {
    append origin ", characterised at -55 C: estimates"
}
append origin ". */\n"
if {![regsub {^(library\s*\([^)]*\)\s*\{\n)} $text "\\1$origin" text]} {
    error "views: $raw_model does not begin with a library group"
}
write_text $model $text
if {$mode ne "func"} {
    exit
}

# -----------------------------------------------------------------------------
# Boundary constraints
# -----------------------------------------------------------------------------

# At the boundary a budget cannot name a register inside the block, so each
# budget counts from clk at the port, with the clock arrival at its
# reference register added: late for -max, early for -min. The arrivals
# are taken with the port drivers in place, as sign-off times the block.
foreach line $driving_cells {
    eval $line
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Reference register of each clock's budgets: the register nearest the mean
# arrival, as sign-off picks it. The pick waits for the port drivers, since
# without them it fell on another register 8 ps away (r13).
proc vertex_time {vertex edge {upright 0}} {
    set times [dict values [::clock_arrival::at_vertex $vertex $edge $upright]]
    if {[llength $times] != 1} {
        return ""
    }
    return [lindex [dict values [lindex $times 0]] 0]
}
proc edge_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {[llength $times] != 1} {
        error "views: [get_full_name $pin] has [llength $times] rising clock arrivals"
    }
    return [sta::time_sta_ui [lindex $times 0]]
}
set arrivals {}
dict for {clock pins} $registers {
    set times {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set time [vertex_time $vertex [::clock_arrival::active_edge $vertex]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked {}
    foreach pin $pins {
        set time [vertex_time [lindex [$pin vertices] 0] rise 1]
        if {$time ne ""} {
            lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} {
        error "views: no register of $clock is clocked on a rising edge"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    foreach side {min max} {
        dict set arrivals $clock $side [edge_arrival $pin $side]
    }
    puts [format "views: %-8s reference %-60s early %.3f late %.3f ns" $clock [get_full_name $pin] \
              [dict get $arrivals $clock min] [dict get $arrivals $clock max]]
}

# Each mode's constraints are evaluated in an interpreter of their own that
# records the commands. Port patterns are kept as written, and a clock
# made on an inner pin becomes a virtual clock with its waveform.
proc boundary_object {kind args} {
    return [list OBJ $kind {*}[concat {*}$args]]
}
proc record_command {args} {
    lappend ::recorded $args
}
proc skip_source {path} {
    if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
        error "views: boundary constraints cannot follow 'source $path'"
    }
}

proc record_mode {path} {
    set recorder [interp create]
    foreach command {all_inputs all_outputs all_clocks current_design} {
        $recorder alias $command boundary_object $command
    }
    $recorder alias get_ports  boundary_object get_ports
    $recorder alias get_clocks boundary_object get_clocks
    $recorder alias get_cells  boundary_object inner
    $recorder alias get_pins   boundary_object inner
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate
                     set_case_analysis set_driving_cell set_load set_max_fanout set_input_delay
                     set_output_delay set_max_delay set_false_path set_multicycle_path} {
        $recorder alias $command record_command $command
    }
    $recorder alias at_mean_arrival list -clock
    $recorder alias source skip_source
    set stream [open $path]
    set text [read $stream]
    close $stream
    set ::recorded {}
    $recorder eval $text
    interp delete $recorder
    return $::recorded
}

# Objects as the chip names them
proc boundary_text {word} {
    if {[lindex $word 0] ne "OBJ"} {
        return $word
    }
    set kind [lindex $word 1]
    switch $kind {
        get_ports - get_clocks { return "\[$kind {[lrange $word 2 end]}\]" }
        all_inputs - all_outputs - all_clocks - current_design { return "\[$kind\]" }
    }
    error "views: '[lrange $word 1 end]' names a pin inside the block"
}

proc split_options {words} {
    set valued {-name -period -waveform -source -edges -divide_by -multiply_by -lib_cell -pin -clock
                -reference_pin -from -to -through}
    set options {}
    set plain {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            dict set options $word [expr {$word in $valued ? [lindex $words [incr i]] : 1}]
        } else {
            lappend plain $word
        }
    }
    return [list $options $plain]
}

proc clock_edges {period waveform} {
    lassign $waveform rise fall
    set edges {}
    for {set cycle 0} {$cycle < 8} {incr cycle} {
        lappend edges [expr {$rise + $cycle * $period}] [expr {$fall + $cycle * $period}]
    }
    return $edges
}

proc boundary_sdc {records} {
    set clocks {}
    set port_clocks {}
    set virtual {}
    set out {}
    foreach record $records {
        set command [lindex $record 0]
        lassign [split_options [lrange $record 1 end]] options plain
        switch $command {
            create_clock {
                set name [dict get $options -name]
                set period [dict get $options -period]
                set waveform [list 0 [expr {$period / 2.0}]]
                if {[dict exists $options -waveform]} {
                    set waveform [dict get $options -waveform]
                }
                dict set clocks $name [list $period $waveform]
                foreach port [lrange [lindex $plain 0] 2 end] {
                    dict set port_clocks $port $name
                }
                lappend out "create_clock -name $name -period $period -waveform {$waveform} [boundary_text [lindex $plain 0]]"
            }
            create_generated_clock {
                set name [dict get $options -name]
                set master [dict get $port_clocks [lindex [dict get $options -source] 2]]
                lassign [dict get $clocks $master] period waveform
                if {[dict exists $options -edges]} {
                    set edges [clock_edges $period $waveform]
                    lassign [dict get $options -edges] first second third
                    set rise [lindex $edges [expr {$first - 1}]]
                    set waveform [list $rise [lindex $edges [expr {$second - 1}]]]
                    set period [expr {[lindex $edges [expr {$third - 1}]] - $rise}]
                } elseif {[dict exists $options -divide_by]} {
                    set period [expr {$period * [dict get $options -divide_by]}]
                    set waveform [list [lindex $waveform 0] [expr {[lindex $waveform 0] + $period / 2.0}]]
                } else {
                    error "views: generated clock $name is neither by edges nor divided"
                }
                dict set clocks $name [list $period $waveform]
                dict set virtual $name [list $master [expr {round($period / [lindex [dict get $clocks $master] 0])}]]
                lappend out "# $name is made inside the block, so at the boundary it is the virtual clock"
                lappend out "# of the logic on its ports."
                lappend out "create_clock -name $name -period $period -waveform {$waveform}"
            }
            set_input_delay - set_output_delay {
                set clock [dict get $options -clock]
                set side  [expr {[dict exists $options -min] ? "min" : "max"}]
                set value [lindex $plain 0]
                set arrival [dict get $::arrivals $clock $side]
                set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
                set words [list $command -clock $clock]
                foreach flag {-add_delay -rise -fall} {
                    if {[dict exists $options $flag]} {
                        lappend words $flag
                    }
                }
                lappend words -$side [format %.3f $value] [boundary_text [lindex $plain 1]]
                lappend out [join $words " "]
            }
            set_max_delay {
                # The model's checks already net out the clock's insertion
                # delay, which -ignore_clock_latency cannot take back at the
                # boundary, so the bound is shortened by the late arrival.
                set words [lmap word $record {boundary_text $word}]
                if {[dict exists $options -ignore_clock_latency]} {
                    set master [lindex [dict keys $clocks] 0]
                    set value [lindex $plain 0]
                    set index [lsearch -exact $words $value]
                    set words [lreplace $words $index $index \
                                   [format %.3f [expr {$value - [dict get $::arrivals $master max]}]]]
                }
                lappend out [join $words " "]
            }
            default {
                lappend out [join [lmap word $record {boundary_text $word}] " "]
            }
        }
    }

    # A virtual clock that runs at a fraction of its master meets the
    # master's edges only every ratio cycles. The model launches and
    # captures its ports on every edge of the master, so the other cycles
    # are given back, counted in master cycles at either end (a hold
    # multicycle otherwise counts launch cycles), and the virtual clock's
    # uncertainty holds where the master captures.
    dict for {name entry} $virtual {
        lassign $entry master ratio
        foreach record $records {
            lassign [split_options [lrange $record 1 end]] options plain
            if {[lindex $record 0] ne "set_clock_uncertainty" || [lrange [lindex $plain end] 1 end] ne [list get_clocks $name]} continue
            set check [expr {[dict exists $options -hold] ? "-hold" : "-setup"}]
            lappend out "set_clock_uncertainty $check [lindex $plain 0] -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
        }
        if {$ratio > 1} {
            set from_virtual "-from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
            set to_virtual   "-from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
            lappend out "set_multicycle_path -setup $ratio $from_virtual"
            lappend out "set_multicycle_path -hold [expr {$ratio - 1}] -end $from_virtual"
            lappend out "set_multicycle_path -setup $ratio -start $to_virtual"
            lappend out "set_multicycle_path -hold [expr {$ratio - 1}] -start $to_virtual"
        }
    }
    return $out
}

foreach name $modes {
    require_file constraints/$name.sdc
    set lines [boundary_sdc [record_mode constraints/$name.sdc]]
    set header "# vdp_${name}_$corner.sdc : written by flow/views.tcl from constraints/$name.sdc\n"
    append header "# Boundary constraints of vdp, $name mode, $corner corner. Budgets count from clk at the port,\n"
    append header "# each with the arrival at its reference register ("
    append header [join [lmap {clock side} [concat {*}[lmap clock [dict keys $arrivals] {list $clock min $clock max}]] {
        format "%s %s %.3f ns" $clock [expr {$side eq "min" ? "early" : "late"}] [dict get $arrivals $clock $side]
    }] ", "]
    append header ") added.\n"
    write_text $views/vdp_${name}_$corner.sdc "$header\n[join $lines "\n"]\n"
    require_view $views/vdp_${name}_$corner.sdc {create_clock -name clk }
}
