# ==============================================================================
# tile_power_grid.tcl: taps, channel grid and its join to the block
# ==============================================================================

source [file dirname [info script]]/tile_load.tcl

load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inst [block_inst]
set outline [$inst getBBox]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $tap_row_min
connect_supplies

# ------------------------------------------------------------------------------
# Channel grid
# ------------------------------------------------------------------------------

# The M7 straps repeat the block's own pattern, so that a strap in the north
# and south channels meets each of the block's straps end to end, and each
# side channel holds one strap of each rail.
set low [expr {[$core xMin] / double($dbu)}]
set first_vdd [expr {$block_x + $block_m7_vdd}]
while {$first_vdd - $m7_pitch - $m7_width / 2 >= $low} {
    set first_vdd [expr {$first_vdd - $m7_pitch}]
}
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
if {abs($block_m7_vdd - $block_m7_vss - $m7_pitch / 2) > 1e-6} {
    error "grid: the block's rails are not half a pitch apart"
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pair_gap - $m6_width}] \
    -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing \
    -offset [expr {$first_vdd - $low}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

pdngen

# ------------------------------------------------------------------------------
# Join to the block's straps
# ------------------------------------------------------------------------------

# Each of the block's M7 straps ends short of its outline. The channel strap
# that continues it is extended over that strip, where the block's abstract
# leaves M7 free, to the strap's end.
proc boxes_on {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

set transform [$inst getTransform]
set joins 0
set join_centres {}
set report [open $build_dir/reports/3_block_joins.txt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps [boxes_on $net_name M7]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M7"} {
                    continue
                }
                set pin [odb::Rect]
                $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $pin
                foreach side {north south} {
                    set found {}
                    foreach strap $straps {
                        if {[$strap xMin] != [$pin xMin] || [$strap xMax] != [$pin xMax]} {
                            continue
                        }
                        if {$side eq "north" && [$strap yMin] >= [$outline yMax]} {
                            set found $strap
                        } elseif {$side eq "south" && [$strap yMax] <= [$outline yMin]} {
                            set found $strap
                        }
                    }
                    if {$found eq {}} {
                        error "grid: no channel strap continues the block's $net_name strap at x [expr {[$pin xMin] / double($dbu)}] on the $side"
                    }
                    if {$side eq "north"} {
                        set y1 [$pin yMax]
                        set y2 [$found yMin]
                    } else {
                        set y1 [$found yMax]
                        set y2 [$pin yMin]
                    }
                    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [$pin xMin] $y1 [$pin xMax] $y2 STRIPE
                    puts $report [format "%s %s %.3f %.3f %.3f %.3f" $net_name $side \
                        [expr {[$pin xMin] / double($dbu)}] [expr {$y1 / double($dbu)}] \
                        [expr {[$pin xMax] / double($dbu)}] [expr {$y2 / double($dbu)}]]
                    lappend join_centres [list $net_name [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
                        [expr {($y1 + $y2) / 2.0 / $dbu}]]
                    incr joins
                }
            }
        }
    }
}
close $report
puts "grid: $joins joins to the block's straps"
if {$joins == 0} {
    error "grid: no join to the block's straps"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/3_power_grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The block keeps its own 24 feed points of each rail, at the places of its
# own sign-off, moved by its corner. The tile adds its own: on the M7 strap
# of each rail in the west and east channels, on the block's feed rows, and
# in the north and south channels on the straps that continue the block's
# feed columns, at the channel's middle. It also has one at the middle of
# every join, so that the supply above M7 holds each join and neither
# level's current reaches the other's grid (the plan, section 14.8).
proc strap_centres {net_name} {
    set centres {}
    foreach box [boxes_on $net_name M7] {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [lsort -integer -unique $centres]
}

set report [open $build_dir/reports/3_feed_points.txt w]
set south_y [expr {([$core yMin] + [$outline yMin]) / 2.0 / $dbu}]
set north_y [expr {([$outline yMax] + [$core yMax]) / 2.0 / $dbu}]
foreach net_name {VDD VSS} {
    set columns [dict get $block_feed_columns $net_name]
    foreach column $columns {
        foreach row $block_feed_rows {
            puts $report [format "%s block M7 %.3f %.3f" $net_name [expr {$block_x + $column}] [expr {$block_y + $row}]]
        }
    }
    foreach centre [strap_centres $net_name] {
        set x [expr {$centre / double($dbu)}]
        if {$centre < [$outline xMin] || $centre > [$outline xMax]} {
            foreach row $block_feed_rows {
                puts $report [format "%s tile M7 %.3f %.3f" $net_name $x [expr {$block_y + $row}]]
            }
        } elseif {$centre in [lmap column $columns {expr {round(($block_x + $column) * $dbu)}}]} {
            puts $report [format "%s tile M7 %.3f %.3f" $net_name $x $south_y]
            puts $report [format "%s tile M7 %.3f %.3f" $net_name $x $north_y]
        }
    }
    foreach centre [lsearch -all -inline -exact -index 0 $join_centres $net_name] {
        puts $report [format "%s tile M7 %.3f %.3f" {*}[linsert [lrange $centre 1 2] 0 $net_name]]
    }
}
close $report

save_stage 3_power_grid
