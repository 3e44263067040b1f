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
