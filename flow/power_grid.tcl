# ==============================================================================
# power_grid.tcl: taps, supply rails, straps and SRAM grid
# ==============================================================================

source [file dirname [info script]]/load.tcl

load_stage 4_pin_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut back to the macro halo, and pieces shorter than a logic
# channel are dropped, so that no tap falls under a blockage.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $tap_row_min
connect_supplies

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch first_net} [list M5 $m5_width $m5_pitch POWER M7 $m7_width $m7_pitch GROUND] {
    set centres [strap_centres $layer $pitch]
    set low [expr {[$core xMin] / double($dbu)}]
    add_pdn_stripe -grid core -layer $layer -width $width \
        -pitch [expr {2 * ([lindex $centres 1] - [lindex $centres 0])}] \
        -offset [expr {[lindex $centres 0] - $low}] -starts_with $first_net
}

# M6 straps run in VDD and VSS pairs, one pair on each feed row, so that
# every feed point sits on an M6 crossing and its current leaves on four
# straps. The feed pitch is no whole number of tracks, so the pairs are
# set on a middle feed row, and the outer rows lie up to 0.16 um off their
# pair.
set feed_rows [expr {int(ceil($core_height / $feed_pitch))}]
set feed_low [expr {[$core yMin] + round(($core_height - ($feed_rows - 1) * $feed_pitch) / 2 * $dbu)}]
set feed_middle [expr {$feed_low + round(($feed_rows - 1) / 2 * $feed_pitch * $dbu)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] origin count step
set pair_pitch [expr {round($m6_pitch * $dbu / $step) * $step}]
set power_centre [expr {$feed_middle - round($m6_pair_gap * $dbu / 2)}]
set power_centre [expr {$origin + round(double($power_centre - $origin) / $step) * $step}]
set first_pair [expr {$power_centre - ($power_centre - [$core yMin] - $pair_pitch / 2) / $pair_pitch * $pair_pitch}]
add_pdn_stripe -grid core -layer M6 -width $m6_width \
    -pitch [expr {$pair_pitch / double($dbu)}] -spacing [expr {$m6_pair_gap - $m6_width}] \
    -offset [expr {($first_pair - [$core yMin]) / double($dbu)}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand closer than the deck's cut
# spacing. A cut pitch of 0.078 um both ways keeps that spacing and puts 49
# cuts on each crossing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The core's M5 straps stop at the grid halo, and the SRAM's own straps join its
# M4 supply stripes to the M6 straps that cross it. The straps are centred on
# the span of the supply stripes, because a strap that overhangs a stripe end
# loses its vias. Snapping to the M5 tracks moves them by half a track at
# most, which the clearance to the stripe ends allows for.
proc supply_span {inst} {
    set low {}
    set high {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set low [expr {$low eq {} ? [$rect xMin] : max($low, [$rect xMin])}]
                set high [expr {$high eq {} ? [$rect xMax] : min($high, [$rect xMax])}]
            }
        }
    }
    if {$low eq {}} {
        error "grid: [$inst getName] has no M4 supply stripes"
    }
    set left [[$inst getBBox] xMin]
    return [list [expr {$low - $left}] [expr {$high - $left}]]
}

set strap_step [expr {round($sram_m5_pitch * $dbu / 2)}]
set strap_width [expr {round($m5_width * $dbu)}]
set stripe_gap [expr {round($sram_strap_gap * $dbu)}]
foreach master $macro_masters {
    set span {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {$span ne {} && [supply_span $inst] ne $span} {
            error "grid: the supply stripes of [$inst getName] lie elsewhere than in other $master"
        }
        set span [supply_span $inst]
    }
    lassign $span low high
    set straps [expr {($high - $low - $strap_width - 2 * $stripe_gap) / $strap_step + 1}]
    set first [expr {$low + ($high - $low - ($straps - 1) * $strap_step) / 2.0}]
    define_pdn_grid -name sram_$master -macro -cells $master -voltage_domains CORE \
        -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
    add_pdn_stripe -grid sram_$master -layer M5 -width $m5_width -pitch $sram_m5_pitch \
        -offset [expr {$first / $dbu}] -starts_with POWER -snap_to_grid
    add_pdn_connect -grid sram_$master -layers {M4 M5}
    add_pdn_connect -grid sram_$master -layers {M5 M6}
}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/5_power_grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Every other M7 strap of a rail takes feed points, on rows at the feed
# pitch, both as near the core's centre as the straps allow.
proc strap_centres {net_name layer_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set report [open $build_dir/reports/5_feed_points.txt w]
foreach net {VDD VSS} {
    set straps [strap_centres $net M7]
    set best {}
    foreach start {0 1} {
        set columns {}
        for {set index $start} {$index < [llength $straps]} {incr index 2} {
            lappend columns [lindex $straps $index]
        }
        set mean [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
        if {$best eq {} || abs($mean - $centre) < $best_offset} {
            set best $columns
            set best_offset [expr {abs($mean - $centre)}]
        }
    }
    foreach x $best {
        for {set row 0} {$row < $feed_rows} {incr row} {
            set y [expr {$feed_low + round($row * $feed_pitch * $dbu)}]
            puts $report [format "%s M7 %.3f %.3f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
close $report

save_stage 5_power_grid
