# ==============================================================================
# finish.tcl: final layout, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/corners.tcl

load_corner_stage 13_eco
set ::clock_tree_built 1
read_modes
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

connect_supplies
check_supply_pins
check_placement -verbose -report_file_name $reports/14_check_placement.rpt
set antennas [check_antennas -report_file $reports/14_antennas.rpt]
drt::check_drc -output_file $reports/14_drc.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Fillers carry no signal, so the netlist leaves them out.
save_stage 14_final
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build_dir/huffman_packer.v
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/huffman_packer.spef
align_port_delays 14_final

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_scenes $reports/14_slack.rpt
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $reports/14_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/14_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_limits.rpt

set report [open $reports/14_final.rpt w]
puts $report [format "drc_markers       %d" [report_markers $reports/14_drc.rpt]]
puts $report [format "antennas          %d" $antennas]
puts $report [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2     %.1f" [cell_area]]
close $report
puts [exec cat $reports/14_final.rpt]

# ------------------------------------------------------------------------------
# Hold buffers by endpoint class
# ------------------------------------------------------------------------------

# A chain of hold buffers is followed back through buffers to its source (a
# port or a cell) and forward to its loads, and each buffer is counted once,
# by its first load.
proc hold_source {inst} {
    set net [[$inst findITerm A] getNet]
    if {[$net getBTermCount] > 0} {
        return port
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                return [hold_source [$iterm getInst]]
            }
            return cell
        }
    }
    return none
}

proc hold_load {inst} {
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        return "output port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match hold* [$load getName]]} {
            return [hold_load $load]
        }
        if {[$master isBlock]} {
            return "SRAM input"
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return "scan input"
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
            return "register input"
        }
        return "logic"
    }
    return none
}

set classes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict incr classes "[hold_source $inst] to [hold_load $inst]"
    }
}
set report [open $reports/14_hold_buffers.txt w]
puts $report [format "%-32s %6s" class buffers]
dict for {class count} [lsort -stride 2 -index 0 $classes] {
    puts $report [format "%-32s %6d" $class $count]
}
close $report
puts [exec cat $reports/14_hold_buffers.txt]
