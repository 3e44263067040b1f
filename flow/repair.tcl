# ==============================================================================
# repair.tcl: electrical and timing repair, legal placement, reports
# ==============================================================================

source [file dirname [info script]]/load.tcl

load_stage 7_spares
read_constraints

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set reports $build_dir/reports
check_placement -verbose -report_file_name $reports/8_check_placement.rpt
check_constraints $reports/8_check_setup.rpt
connect_supplies
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/8_power_grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/8_hold_paths.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
            incr flops
        }
    }
}

set report [open $reports/8_placed.rpt w]
puts $report [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $report [format "cells             %d" $cells]
puts $report [format "flops             %d" $flops]
puts $report [format "slvt_pct          %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "tap_area_um2      %.1f" $tap_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "core_area_um2     %.1f" $core_area]
puts $report [format "utilization_pct   %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports/8_placed.rpt]

save_stage 8_placed
write_verilog $build_dir/8_placed.v
