# ==============================================================================
# pair_power_grid.tcl: taps, channel grid and its joins to both blocks
# ==============================================================================

source [file dirname [info script]]/pair_load.tcl

load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_outline [[block_inst $south_block] getBBox]
set north_outline [[block_inst $north_block] getBBox]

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

# Both blocks' M7 patterns are drawn over the whole core, each from its
# block's first VDD strap, and cut back to their own sides below.
set low [expr {[$core xMin] / double($dbu)}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pair_gap - $m6_width}] \
    -offset 1.0 -starts_with POWER
foreach name [block_names] {
    set rails [dict get $block_m7 $name]
    if {abs([dict get $rails VDD] - [dict get $rails VSS] - $m7_pitch / 2) > 1e-6} {
        error "grid: the rails of $name are not half a pitch apart"
    }
    set first_vdd [expr {[lindex [block_corner $name] 0] + [dict get $rails VDD]}]
    while {$first_vdd - $m7_pitch - $m7_width / 2 >= $low} {
        set first_vdd [expr {$first_vdd - $m7_pitch}]
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing \
        -offset [expr {$first_vdd - $low}] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

pdngen

# ------------------------------------------------------------------------------
# Each pattern on its own block's side
# ------------------------------------------------------------------------------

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

# The block whose strap pattern holds an M7 strap centred at x (dbu)
proc pattern_of {x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {round($::m7_pitch * $dbu)}]
    foreach name [block_names] {
        set start [expr {round(([lindex [block_corner $name] 0] + [dict get $::block_m7 $name VSS]) * $dbu)}]
        if {($x - $start) % ($pitch / 2) == 0} {
            return $name
        }
    }
    error "grid: the M7 strap at x [expr {$x / double($dbu)}] follows neither block's pattern"
}

# The north block's pattern stops at the south block's upper edge, and the
# south block's at the north block's lower edge. In the channel between the
# blocks both sets then stand side by side, 0.544 um apart, and the M6 strap
# pairs of that channel tie them.
set die [$block getDieArea]
set limits [dict create \
    $north_block [list [$south_outline yMax] [$die yMax]] \
    $south_block [list [$die yMin] [$north_outline yMin]]]
set m7 [[ord::get_db_tech] findLayer M7]
set cut 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach box [boxes_on $net_name M7] {
        lassign [dict get $limits [pattern_of [expr {([$box xMin] + [$box xMax]) / 2}]]] bottom top
        set y1 [expr {max([$box yMin], $bottom)}]
        set y2 [expr {min([$box yMax], $top)}]
        if {$y1 == [$box yMin] && $y2 == [$box yMax]} {
            continue
        }
        set x1 [$box xMin]
        set x2 [$box xMax]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$y2 > $y1} {
            odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y2 $type
        }
        incr cut
    }
}

# Vias from M6 that lost their M7 strap go with it.
proc covered {box boxes} {
    foreach other $boxes {
        if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax]
                && [$box yMin] >= [$other yMin] && [$box yMax] <= [$other yMax]} {
            return 1
        }
    }
    return 0
}

set orphans 0
foreach net_name {VDD VSS} {
    set straps [boxes_on $net_name M7]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M7"} {
                continue
            }
            if {![covered $box $straps]} {
                odb::dbSBox_destroy $box
                incr orphans
            }
        }
    }
}
puts "grid: $cut M7 straps cut back to their block's side, $orphans vias from M6 removed"

# The tile's supply pins are its M7 straps, as they now stand.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box [boxes_on $net_name M7] {
        odb::dbBox_create $bpin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Joins to the blocks' straps
# ------------------------------------------------------------------------------

# Each of a block's M7 straps ends short of its outline. The channel strap
# that continues it is extended over that strip, where the block's abstract
# leaves M7 free, to the strap's end.
set joins 0
set join_centres {}
set report [open $build_dir/reports/3_block_joins.txt w]
foreach name [block_names] {
    set inst [block_inst $name]
    set outline [$inst getBBox]
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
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
                            error "grid: no channel strap continues the $net_name strap of $name at x [expr {[$pin xMin] / double($dbu)}] on the $side"
                        }
                        if {$side eq "north"} {
                            set y1 [$pin yMax]
                            set y2 [$found yMin]
                        } else {
                            set y1 [$found yMax]
                            set y2 [$pin yMin]
                        }
                        odb::dbSBox_create $swire $m7 [$pin xMin] $y1 [$pin xMax] $y2 STRIPE
                        puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" $name $net_name $side \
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
}
close $report
puts "grid: $joins joins to the blocks' straps"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/3_power_grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each block keeps its own feed points of each rail, at the places of its
# own sign-off, moved by its corner. The tile adds its own on each block's
# pattern: on the straps beside the block, at the block's feed rows, and on
# the straps that continue the block's feed columns, at the middle of the
# channels south and north of it. The tile also has a feed point at the
# middle of every join, so that the supply above M7 holds each join and
# neither block's current reaches the other or the tile's cells through it
# (the plan, section 16.8).
set channels [dict create \
    $south_block [list [$core yMin] [$south_outline yMin] [$south_outline yMax] [$north_outline yMin]] \
    $north_block [list [$south_outline yMax] [$north_outline yMin] [$north_outline yMax] [$core yMax]]]

# M7 rectangles of a rail, in dbu: the tile's straps, or a block's own
proc m7_rects {net_name owner} {
    set rects {}
    if {$owner eq "tile"} {
        foreach box [boxes_on $net_name M7] {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return $rects
    }
    set inst [block_inst $owner]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq "M7"} {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                [$inst getTransform] apply $rect
                lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $rects
}

proc feed_point {net_name owner x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach rect [m7_rects $net_name $owner] {
        lassign $rect x1 y1 x2 y2
        if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
            return [format "%s %s M7 %.3f %.3f" $net_name $owner $x $y]
        }
    }
    error "grid: the feed point ($x, $y) of $owner lies on no M7 strap of $net_name"
}

set lines {}
foreach name [block_names] {
    lassign [block_corner $name] block_x block_y
    set outline [[block_inst $name] getBBox]
    set rows [dict get $block_feed_rows $name]
    lassign [dict get $channels $name] south_low south_high north_low north_high
    set south_y [expr {($south_low + $south_high) / 2.0 / $dbu}]
    set north_y [expr {($north_low + $north_high) / 2.0 / $dbu}]
    foreach net_name {VDD VSS} {
        set columns [lmap column [dict get $block_feed_columns $name $net_name] {expr {$block_x + $column}}]
        foreach x $columns {
            foreach row $rows {
                lappend lines [feed_point $net_name $name $x [expr {$block_y + $row}]]
            }
        }
        set centres {}
        foreach box [boxes_on $net_name M7] {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[pattern_of $centre] eq $name} {
                lappend centres $centre
            }
        }
        foreach centre [lsort -integer -unique $centres] {
            set x [expr {$centre / double($dbu)}]
            if {$centre < [$outline xMin] || $centre > [$outline xMax]} {
                foreach row $rows {
                    lappend lines [feed_point $net_name tile $x [expr {$block_y + $row}]]
                }
            } elseif {[lsearch -exact [lmap column $columns {expr {round($column * $dbu)}}] $centre] >= 0} {
                lappend lines [feed_point $net_name tile $x $south_y]
                lappend lines [feed_point $net_name tile $x $north_y]
            }
        }
    }
}
foreach centre $join_centres {
    lappend lines [feed_point {*}[linsert $centre 1 tile]]
}
set report [open $build_dir/reports/3_feed_points.txt w]
puts $report [join $lines \n]
close $report
foreach owner [concat [block_names] tile] {
    foreach net_name {VDD VSS} {
        puts "feed points: $owner $net_name [llength [lsearch -all -regexp $lines "^$net_name $owner "]]"
    }
}

save_stage 3_power_grid
