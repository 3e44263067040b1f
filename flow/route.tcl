# ==============================================================================
# route.tcl: detailed routes, antennas and the routed reports
# ==============================================================================

source [file dirname [info script]]/corners.tcl

load_corner_stage 10_groute
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/11_route_drc.rpt \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -or_seed $route_seed \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The derived stack keeps the kit's rules, which state no antenna ratios, so
# the check normally finds nothing. Bridges need one more routing pass.
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc $reports/11_route_drc.rpt \
        -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer \
        -or_seed $route_seed
    set antennas [check_antennas -report_file $reports/11_antennas.rpt]
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/11_check_placement.rpt
connect_supplies
check_supply_pins

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
align_port_delays 11_route
report_scenes $reports/11_slack.rpt
report_wire_length -detailed_route -summary > $reports/11_wire_length.rpt
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $reports/11_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/11_hold_$scene.rpt
}

set report [open $reports/11_route.rpt w]
puts $report [format "drc_violations    %d" [report_markers $reports/11_route_drc.rpt]]
puts $report [format "antennas          %d" $antennas]
puts $report [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2     %.1f" [cell_area]]
close $report

save_stage 11_route
