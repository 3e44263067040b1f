# ==============================================================================
# corners.tcl: slow and fast libraries, modes and their scenes
# ==============================================================================

source [file dirname [info script]]/load.tcl

set flow_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Libraries of every corner
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so each corner takes the same file and
# the SDC derates it.
proc read_corner_libraries {} {
    global kit_dir stack_dir vt_flavours macro_masters timing_corners corner_libs
    read_lef $stack_dir/asap7_tech_m7.lef
    foreach vt $vt_flavours {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $kit_dir/lef/$macro.lef
    }
    set corner_libs {}
    foreach corner $timing_corners {
        foreach vt $vt_flavours {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                     SIMPLE 211120.lib.gz SEQ 220123.lib} {
                set file $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
                read_liberty $file
                dict lappend corner_libs $corner $file
            }
        }
    }
    foreach macro $macro_masters {
        read_liberty $kit_dir/lib/NLDM/$macro.lib
        foreach corner $timing_corners {
            dict lappend corner_libs $corner $kit_dir/lib/NLDM/$macro.lib
        }
    }
}

proc load_corner_stage {stage} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

# A mode's SDC is read as strictly as the stages' own, and each mode gets
# one scene a corner, named like func_ss.
proc read_mode {mode sdc} {
    global timing_corners corner_libs
    utl::redirectStringBegin
    set failed [catch {read_sdc -mode $mode $sdc} result]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error "constraints: $mode: $result"
    }
    # The timer notes that a mode has several scenes or none yet, which the
    # scenes below settle. The fast RVT library arranges the arcs of four
    # XOR and XNOR cells unlike the slow one (STA-1122), which is noted when
    # the first timing of a session links them.
    regsub -all -line {^.*(STA-1556|STA-3373|STA-1122).*$} $messages {} messages
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "constraints: $mode: the SDC does not read cleanly: $line"
    }
    foreach corner $timing_corners {
        set scene ${mode}_[string tolower $corner]
        if {$scene ni [scene_names]} {
            define_scene $scene -mode $mode -liberty [dict get $corner_libs $corner]
        }
    }
}

proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# The modes are read without the tree's reference registers, even once the
# tree is built, and align_port_delays reads them again with those
# registers after the session's parasitics are in place (see below).
proc read_modes {} {
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set ::clock_tree_built 0
    foreach {mode sdc} $::timing_modes {
        read_mode $mode $sdc
    }
    set ::clock_tree_built $built
    set_mode func
    source $::stack_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    source_layout_hook
}

# ------------------------------------------------------------------------------
# Port budgets of each corner
# ------------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival. The
# sign-off run times each corner in a session of its own, against that
# corner's own nearest register. In a session that holds both corners, the
# SDC's at_mean_arrival names one register for both, the best compromise,
# which stood 8.6 ps before the SS pick and 6.8 ps before the FF pick on the
# layout of run layout-19: repair saw the literal input setup 8.6 ps better
# and every input's hold 6.8 ps worse than sign-off did. So once the tree and
# the parasitics are in place, each scene's own nearest register and every
# register's arrival are written out, as the hand-off views do, and each mode
# is read again from the plain SDC that flow/views_sdc.tcl writes from them:
# one register for both corners, with the port delays moved by its distance
# from each corner's own pick, so that each corner is timed as sign-off
# times it.
proc align_port_delays {label} {
    global build_dir flow_dir timing_modes timing_corners
    set ::clock_tree_built 1
    set dir $build_dir/sdc/$label
    file delete -force $dir
    file mkdir $dir/reference
    set report [open $dir/references.txt w]
    foreach {mode sdc} $timing_modes {
        set_mode $mode
        foreach clock [all_clocks] {
            set_propagated_clock $clock
        }
        foreach corner $timing_corners {
            set scene ${mode}_[string tolower $corner]
            set table [open $dir/reference/$scene.tsv w]
            foreach clock {clk ring_clk} {
                lassign [scene_arrivals $scene $clock] chosen arrivals mean
                puts $table [join [list chosen $clock $chosen] \t]
                foreach {pin early late} $arrivals {
                    puts $table [join [list arrival $clock $pin $early $late] \t]
                }
                puts $report [format "%-10s %-8s mean %7.1f ps  pick %s" $scene $clock $mean $chosen]
            }
            close $table
        }
        exec tclsh $flow_dir/views_sdc.tcl $mode $sdc $dir/reference $dir/$mode.sdc
        port_hold_copy $dir/$mode.sdc $dir/${mode}_flow.sdc
        read_mode $mode $dir/${mode}_flow.sdc
    }
    close $report
    set_mode func
}

# The flow's copy of a plain SDC, with every minimum input delay lowered by
# $port_hold_margin, so that repair gives the port paths that much more hold
# than sign-off asks.
proc port_hold_copy {source copy} {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream
    set changed 0
    set out [open $copy w]
    foreach line $lines {
        if {[string match "set_input_delay *" $line] && [regexp {^(.* -min )(-?[0-9.]+)( .*)$} $line -> head value tail]} {
            set line "$head[expr {$value - $::port_hold_margin}]$tail"
            incr changed
        }
        puts $out $line
    }
    close $out
    if {!$changed} {
        error "port_hold_copy: $source has no minimum input delay to lower"
    }
}

# The nearest register to the mean arrival of a clock's rising-edge
# registers at one scene, as the SDC's at_mean_arrival picks it in a session
# of one corner (midway between early and late arrival, macros and clock
# gates left out, the first name on a tie), and every register's early and
# late arrival in ps.
proc scene_arrivals {scene clock} {
    set mids {}
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            continue
        }
        set name [get_full_name $pin]
        lappend arrivals $name $early $late
        lappend mids [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $mids]} {
        error "align_port_delays: no register of $clock has an arrival at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $mids { lindex $entry 1 }]] / [llength $mids]}]
    set ranked [lmap entry $mids { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return [list $chosen $arrivals $mean]
}

# Settings that only the router of this flow knows stand in a hook file
# that the make rules name.
proc source_layout_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_HOOK)]
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_scenes {file} {
    set report [open $file w]
    puts $report [format "%-10s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach scene [scene_names] {
        puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    close $report
    puts [exec cat $file]
}

# Standard cell area in um2, without taps, fillers and macros
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

# Markers in a router's violation or congestion report, one "violation
# type" line each
proc report_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}
