# ==============================================================================
# eco.tcl: timing and limit repair on the routed layout
# ==============================================================================

source [file dirname [info script]]/corners.tcl

load_corner_stage 12_fill
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is used only where it was made from this very
# layout, which its copy of the DEF shows. Otherwise the kit's rules serve.
proc file_sha256 {file} {
    lindex [exec sha256sum $file] 0
}

proc read_parasitics {} {
    global build_dir kit_dir timing_corners
    set signoff_dir [expr {[info exists ::env(ECO_SIGNOFF)] ? $::env(ECO_SIGNOFF) : ""}]
    set copy $signoff_dir/layout/final.def
    if {$signoff_dir ne "" && [file exists $copy]
            && [file_sha256 $copy] eq [file_sha256 $build_dir/12_fill.def]} {
        foreach corner $timing_corners {
            set spef $signoff_dir/parasitics/$corner.spef
            if {![file exists $spef]} {
                error "eco: sign-off parasitics $spef are missing"
            }
            foreach scene [scene_names] {
                if {[string match *_[string tolower $corner] $scene]} {
                    read_spef -corner $scene $spef
                }
            }
        }
        return "sign-off, $signoff_dir/parasitics"
    }
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    return "extraction by the kit's rules"
}

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

proc limit_violations {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [utl::redirectStringEnd]
    regexp -all -line {\(VIOLATED\)} $text
}

proc misses {} {
    list [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]
}

# ------------------------------------------------------------------------------
# Hold left by repair
# ------------------------------------------------------------------------------

# Hold repair can end with endpoints short of the margin (RSZ-0064) where it
# buffered a net that a setup-critical path shares: at the literal input it
# buffered lit_valid itself, which also feeds the ready decision. Each such
# endpoint gets a buffer in front of one load pin of its shortest path, the
# pin through which the worst setup path at SS has the most slack, and only
# where that slack stays above the setup margin after the buffer's delay at
# SS, taken as $hold_mend_setup_cost ps.
proc mend_hold {margin file {buffers 1}} {
    global hold_mend_buffer hold_mend_setup_cost setup_margin
    set report [open $file w]
    puts $report [format "%-44s %-44s %9s %9s" endpoint "buffered pin" hold_ps setup_ps]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set scenes [scene_names]
    set tried {}
    for {set round 0} {$buffers && $round < 50} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin]
        set chosen {}
        foreach end $ends {
            set best {}
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
                    continue
                }
                set name [get_full_name $pin]
                if {$name in $tried} {
                    continue
                }
                set setup [get_property $pin slack_max]
                if {$setup - $hold_mend_setup_cost < $setup_margin} {
                    continue
                }
                if {$best eq {} || $setup > [lindex $best 2]} {
                    set best [list $pin $name $setup]
                }
            }
            if {$best ne {}} {
                set chosen [list [get_full_name [$end pin]] {*}$best [expr {[$end slack] * 1e12}]]
                break
            }
        }
        if {$chosen eq {}} {
            break
        }
        lassign $chosen endpoint pin name setup hold
        lappend tried $name
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -buffer_cell $hold_mend_buffer -load_pins [list $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_mend -net_name hold_mend
        puts $report [format "%-44s %-44s %9.1f %9.1f" $endpoint $name $hold $setup]
    }

    # Where no pin has room for a buffer, the endpoint's own flip-flop is
    # first set to a faster threshold voltage (RVT, then LVT, then SLVT),
    # whose shorter setup time at SS and hold time at FF widen the window,
    # as long as its hold does not fall. Then the cells of the shortest path
    # are set to a slower threshold voltage (SLVT, then LVT, then RVT), one
    # step at a time. A step stays only where the endpoint's hold rises and
    # the setup slack through the cell stays at $hold_mend_setup_floor or
    # more.
    set swaps 0
    foreach end [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [$end pin]
        set hold [endpoint_hold $endpoint $scenes]
        set flop [$endpoint instance]
        while {1} {
            set master [get_property $flop ref_name]
            set faster [faster_master $master]
            if {$faster eq ""} {
                break
            }
            set setup [get_property $endpoint slack_max]
            replace_cell $flop $faster
            set new_hold [endpoint_hold $endpoint $scenes]
            set new_setup [get_property $endpoint slack_max]
            if {$new_hold < $hold || $new_setup <= $setup} {
                replace_cell $flop $master
                break
            }
            puts $report [format "%-44s %-44s %9.1f %9.1f" [get_full_name $endpoint] \
                "[get_full_name $flop] $master to $faster" $new_hold $new_setup]
            set hold $new_hold
            incr swaps
        }
        foreach pin [[$end path] pins] {
            if {$hold >= $margin} {
                break
            }
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
                continue
            }
            set inst [$pin instance]
            while {$hold < $margin} {
                set master [get_property $inst ref_name]
                set slower [slower_master $master]
                if {$slower eq ""} {
                    break
                }
                replace_cell $inst $slower
                set new_hold [endpoint_hold $endpoint $scenes]
                set setup [get_property $pin slack_max]
                if {$new_hold <= $hold || $setup < $::hold_mend_setup_floor} {
                    replace_cell $inst $master
                    break
                }
                puts $report [format "%-44s %-44s %9.1f %9.1f" [get_full_name $endpoint] \
                    "[get_full_name $inst] $master to $slower" $new_hold $setup]
                set hold $new_hold
                incr swaps
            }
        }
    }

    set left [llength [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]]
    puts $report "buffers: [llength $tried]; threshold steps: $swaps; endpoints still under $margin ps: $left"
    close $report
}

proc endpoint_hold {pin scenes} {
    set end [lindex [find_timing_paths -path_delay min -scenes $scenes -to $pin -group_path_count 1] 0]
    expr {[$end slack] * 1e12}
}

# The same flip-flop one threshold voltage faster, or nothing from SLVT on
proc faster_master {master} {
    if {![string match SDF* $master] && ![string match DFF* $master]} {
        return ""
    }
    foreach {from to} {_R _L _L _SL} {
        if {[string match *_ASAP7_75t$from $master]} {
            set faster [string range $master 0 end-[string length $from]]$to
            if {[llength [get_lib_cells */$faster]] > 0} {
                return $faster
            }
        }
    }
    return ""
}

# The same cell one threshold voltage slower, or nothing from RVT on
proc slower_master {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match *_ASAP7_75t$from $master]} {
            set slower [string range $master 0 end-[string length $from]]$to
            if {[llength [get_lib_cells */$slower]] > 0} {
                return $slower
            }
        }
    }
    return ""
}

set source [read_parasitics]
align_port_delays 13_eco
lassign [misses] setup_before hold_before limits_before
report_scenes $reports/13_slack_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set changed_nets 0
if {$setup_before < 0 || $hold_before < $hold_margin || $limits_before > 0} {
    remove_fillers

    # Masters and places before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    if {$limits_before > 0} {
        repair_design
    }
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $hold_margin
    mend_hold $hold_mend_margin $reports/13_hold_mends.txt

    # Only new and resized cells may move while they are legalized.
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set changed_nets [dict size $touched]
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/13_route_drc.rpt \
        -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer \
        -or_seed $route_seed

    filler_placement -prefix FILLER_ $filler_cells
    connect_supplies
    check_supply_pins
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

    # The new routes can take back some of the hold just repaired. Threshold
    # voltage steps mend that without moving a cell or a wire, because the
    # flavours of a cell share one footprint. They never take setup below
    # its worst slack.
    if {[sta::worst_slack -min] < $hold_mend_margin} {
        set ::hold_mend_setup_floor [expr {max($hold_mend_setup_floor, [sta::worst_slack -max])}]
        mend_hold $hold_mend_margin $reports/13_hold_mends_routed.txt 0
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

lassign [misses] setup_after hold_after limits_after
report_scenes $reports/13_slack.rpt
set report [open $reports/13_eco.rpt w]
puts $report "parasitics        $source"
puts $report [format "setup_wns_ps      %.1f -> %.1f" $setup_before $setup_after]
puts $report [format "hold_wns_ps       %.1f -> %.1f" $hold_before $hold_after]
puts $report [format "limit_violations  %d -> %d" $limits_before $limits_after]
puts $report [format "rerouted_nets     %d" $changed_nets]
puts $report [format "drc_markers       %d" [report_markers $reports/13_route_drc.rpt]]
close $report
puts [exec cat $reports/13_eco.rpt]

save_stage 13_eco
