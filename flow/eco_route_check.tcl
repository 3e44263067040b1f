# ==============================================================================
# eco_route_check.tcl: rules, opens and layers of the ECO route
# ==============================================================================

source [file dirname [info script]]/eco_wires.tcl

set route_dir $::env(ECO_ROUTE_DIR)
set reports   $route_dir/reports
file mkdir $reports
set checked   [expr {[info exists ::env(ECO_CHECKED)] ? $::env(ECO_CHECKED) : "$route_dir/eco_route.def"}]

read_cells
read_def $checked
set block [ord::get_db_block]
set routed [read_net_list $::env(ECO_NETS)]
set failures {}

# Metal of a wire in groups that are joined by construction: one rectangle
# for a segment, and the boxes of every layer of a via, cut included.
proc wire_groups {wire} {
    set groups {}
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            lappend groups [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
            }]
        } else {
            lassign $shape kind layer xl yl xh yh
            lappend groups [list [list [$layer getName] $xl $yl $xh $yh]]
        }
    }
    return $groups
}

# Metal of the paths of a wire that follow its non-default rule, without the
# tapers into pins, which keep the default rule.
proc ruled_rects {wire} {
    set rects {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$iterator getNextShape $path_shape]} {
            if {!$ruled} {
                continue
            }
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                set box [$shape getBox]
                lappend rects [list [[$shape getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# ------------------------------------------------------------------------------
# Held nets and sections
# ------------------------------------------------------------------------------

set splice [file dirname [info script]]/../scripts/eco_splice.py
set identical [expr {![catch {exec python3 $splice verify $::env(ECO_EDITED) $checked $::env(ECO_NETS)} result]}]
puts $result
if {!$identical} {
    lappend failures "the DEF differs from the edited DEF beyond the routed nets"
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The violations in the report and the markers left in the database must
# agree, and a missing report fails.
set drc_report $reports/eco_route_check_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "eco route check: the rule check wrote no report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$markers != $violations} {
    error "eco route check: the rule check reports $violations violations and leaves $markers markers"
}
if {$violations > 0} {
    lappend failures "$violations rule violations, see $drc_report"
}

set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
if {$antennas > 0} {
    lappend failures "$antennas antenna violations, see $reports/eco_route_antennas.rpt"
}

# ------------------------------------------------------------------------------
# Spacing of non-default rules
# ------------------------------------------------------------------------------

# The router keeps the wider spacing of a non-default rule (the clock
# trunks') only from regular wires, and the route held the trunks as special
# wires. Every routed shape is therefore measured against the ruled paths of
# each net with a rule, on the rule's routing layers, edge to edge and corner
# to corner. Shapes that touch are left to the rule check.
set bin 2000
set ruled {}
set reach 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set spacings {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getType] eq "ROUTING"} {
            dict set spacings [$layer getName] [$layer_rule getSpacing]
        }
    }
    foreach rect [ruled_rects [$net getWire]] {
        lassign $rect layer xl yl xh yh
        if {![dict exists $spacings $layer]} {
            continue
        }
        set entry [list [$net getName] [dict get $spacings $layer] $xl $yl $xh $yh]
        set reach [expr {max($reach, [dict get $spacings $layer])}]
        for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
            for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
                dict lappend ruled $layer,$i,$j $entry
            }
        }
    }
}

# One place is counted for each routed net, net with a rule and layer.
set ndr_places {}
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach group [wire_groups $wire] {
        foreach rect $group {
            lassign $rect layer xl yl xh yh
            for {set i [expr {($xl - $reach) / $bin}]} {$i <= ($xh + $reach) / $bin} {incr i} {
                for {set j [expr {($yl - $reach) / $bin}]} {$j <= ($yh + $reach) / $bin} {incr j} {
                    if {![dict exists $ruled $layer,$i,$j]} {
                        continue
                    }
                    foreach entry [dict get $ruled $layer,$i,$j] {
                        lassign $entry owner spacing oxl oyl oxh oyh
                        set dx [expr {max(0, $oxl - $xh, $xl - $oxh)}]
                        set dy [expr {max(0, $oyl - $yh, $yl - $oyh)}]
                        set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
                        if {$distance > 0 && $distance < $spacing && ![dict exists $ndr_places "$name $owner $layer"]} {
                            dict set ndr_places "$name $owner $layer" [format "at (%.3f %.3f), %d of %d nm" \
                                [expr {$xl / 1000.0}] [expr {$yl / 1000.0}] [expr {round($distance)}] $spacing]
                        }
                    }
                }
            }
        }
    }
}
dict for {place where} $ndr_places {
    lassign $place name owner layer
    puts "eco route check: $name inside the non-default spacing of $owner on $layer $where"
}
if {[dict size $ndr_places] > 0} {
    lappend failures "[dict size $ndr_places] places inside the spacing of a non-default rule"
}

# ------------------------------------------------------------------------------
# Layers of the routed nets
# ------------------------------------------------------------------------------

# Counted for the report only: the sign-off command's frozen check judges
# the held masks.
set layer_counts {}
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        dict incr layer_counts [[lindex $shape 1] getName]
    }
}

# ------------------------------------------------------------------------------
# Opens
# ------------------------------------------------------------------------------

# Union of the metal of one net: its wire and the pin shapes of its
# instances and ports, joined where they touch on one layer. Every pin must
# end in the group of the first.
proc root {index} {
    while {$::parent($index) != $index} {
        set ::parent($index) $::parent($::parent($index))
        set index $::parent($index)
    }
    return $index
}

proc add_group {group} {
    set first [llength $::rects]
    foreach rect $group {
        set index [llength $::rects]
        lappend ::rects $rect
        set ::parent($index) $first
    }
    return $first
}

proc open_pins {net} {
    set ::rects {}
    array unset ::parent
    set pins {}

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach group [wire_groups $wire] {
            add_group $group
        }
    }
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set group {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne "NULL"} {
                    set box [$geometry getBox]
                    $transform apply $box
                    lappend group [list [[$geometry getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend pins $pin [expr {[llength $group] > 0 ? [add_group $group] : {}}]
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins PIN/[$bterm getName] [expr {[llength $group] > 0 ? [add_group $group] : {}}]
    }

    set count [llength $::rects]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $::rects $i] layer xl yl xh yh
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $::rects $j] other oxl oyl oxh oyh
            if {$layer eq $other && $xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh} {
                set ::parent([root $j]) [root $i]
            }
        }
    }

    set open {}
    set anchor {}
    foreach {pin index} $pins {
        if {$index eq {}} {
            lappend open "$pin (no shape)"
        } elseif {$anchor eq {}} {
            set anchor [root $index]
        } elseif {[root $index] != $anchor} {
            lappend open $pin
        }
    }
    return $open
}

set open_nets {}
dict for {name net} $routed {
    set open [open_pins $net]
    if {[llength $open] > 0} {
        lappend open_nets $name
        puts "eco route check: $name is open at [lrange $open 0 4]"
    }
}
if {[llength $open_nets] > 0} {
    lappend failures "[llength $open_nets] routed nets open: [lrange $open_nets 0 9]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $reports/eco_route_check.rpt w]
puts $report [format "checked           %s" $checked]
puts $report [format "held_identical    %s" [expr {$identical ? "yes" : "no"}]]
puts $report [format "drc_violations    %d" $violations]
puts $report [format "antennas          %d" $antennas]
puts $report [format "ndr_spacing       %d" [dict size $ndr_places]]
puts $report [format "routed_nets       %d" [dict size $routed]]
puts $report [format "open_nets         %d" [llength $open_nets]]
dict for {label count} [lsort -stride 2 -index 0 $layer_counts] {
    puts $report [format "shapes %-10s %d" $label $count]
}
close $report
puts [exec cat $reports/eco_route_check.rpt]

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "eco route check FAIL: $failure"
    }
    error "eco route check: [llength $failures] checks failed"
}
puts "eco route check: pass"
