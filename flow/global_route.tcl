# ==============================================================================
# global_route.tcl: global routes, repair and the congestion gate
# ==============================================================================

source [file dirname [info script]]/corners.tcl

load_corner_stage 9_cts
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
estimate_parasitics -placement
align_port_delays 10_groute

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# The router writes its congestion report only where gcell edges overflow
# their adjusted capacity, and it goes on from such a route, so the stage
# stops on any marker of a fresh report.
proc check_overflow {file} {
    set overflow [report_markers $file]
    if {$overflow > 0} {
        error "global route: $overflow gcell edges overflow, see $file"
    }
}

file delete -force $reports/10_congestion.rpt
global_route \
    -congestion_report_file $reports/10_congestion.rpt \
    -critical_nets_percentage 10 \
    -verbose
check_overflow $reports/10_congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/10_slack_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

# Hold is repaired after the tree and again on the routed layout, not here.
# The estimate of global routes put the wires of the moved clock gates and
# of the input paths well above extraction, and the hold buffers set on it
# were mostly more than the routed layout needs.
repair_design
repair_timing -setup -setup_margin $setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_congestion.rpt
check_overflow $reports/10_congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/10_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/10_antennas.rpt]
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/10_check_placement.rpt
connect_supplies
check_supply_pins

report_scenes $reports/10_slack.rpt
report_wire_length -global_route -summary > $reports/10_wire_length.rpt
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $reports/10_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/10_hold_$scene.rpt
}

set report [open $reports/10_groute.rpt w]
puts $report [format "overflow_edges    %d" [report_markers $reports/10_congestion.rpt]]
puts $report [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2     %.1f" [cell_area]]
close $report

# Detailed routing starts only from timing that is nearly met.
set worst [sta::worst_slack -max]
if {$worst < $route_setup_floor} {
    error "global route: setup slack [format %.1f $worst] ps is below $route_setup_floor ps"
}

save_stage 10_groute
