# ==============================================================================
# spares.tcl: spare cell clusters for metal-only changes
# ==============================================================================

source [file dirname [info script]]/load.tcl

load_stage 7_scan_stitch
read_constraints

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Registers and their setup slack
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        set slack 1e9
    }
    lappend registers [list [$inst getName] {*}[centre $inst] $slack]
}
puts "spares: [llength $registers] registers"

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------

# The gaps between two stacked SRAMs carry the lane wires across the
# codebook columns, so no cluster stands at either mouth of a gap: a
# cluster there pushed lane logic into the crossing and overflowed it.
set mouths {}
foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock]} {
        continue
    }
    set top [$upper getBBox]
    foreach lower [$block getInsts] {
        if {![[$lower getMaster] isBlock] || [$lower getName] eq [$upper getName]} {
            continue
        }
        set bottom [$lower getBBox]
        set gap [expr {([$top yMin] - [$bottom yMax]) / double($dbu)}]
        if {[$top xMin] == [$bottom xMin] && $gap > 0 && $gap < 3.0} {
            lappend mouths [list [expr {[$top xMin] / double($dbu) - $spare_mouth_depth}] \
                                 [expr {[$bottom yMax] / double($dbu) - $spare_mouth_height}] \
                                 [expr {[$top xMax] / double($dbu) + $spare_mouth_depth}] \
                                 [expr {[$top yMin] / double($dbu) + $spare_mouth_height}]]
        }
    }
}
puts "spares: [llength $mouths] gaps between stacked SRAMs kept clear"

proc in_mouth {place} {
    lassign $place x y
    foreach mouth $::mouths {
        lassign $mouth x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Greedy cover: the register that takes in the most registers not yet
# within reach becomes the next site, until every register is within reach
# of a site.
set candidates {}
foreach register $registers {
    if {[in_mouth [lrange $register 1 2]]} {
        continue
    }
    set members {}
    set member 0
    foreach other $registers {
        if {[distance [lrange $register 1 2] [lrange $other 1 2]] <= $spare_reach} {
            lappend members $member
        }
        incr member
    }
    lappend candidates [list {*}[lrange $register 1 2] $members]
}

array set covered {}
set left [llength $registers]
set sites {}
while {$left > 0} {
    set best {}
    set best_gain 0
    foreach candidate $candidates {
        set gain 0
        foreach member [lindex $candidate 2] {
            if {![info exists covered($member)]} {
                incr gain
            }
        }
        if {$gain > $best_gain} {
            set best $candidate
            set best_gain $gain
        }
    }
    foreach member [lindex $best 2] {
        if {![info exists covered($member)]} {
            set covered($member) 1
            incr left -1
        }
    }
    lappend sites [lrange $best 0 1]
}

# The header logic, the merge unit and the literal input get a second
# cluster at the mean place of their registers, because the changes
# expected of the packer fall there.
foreach pattern $spare_dense_groups {
    set x 0.0
    set y 0.0
    set count 0
    foreach register $registers {
        if {[string match $pattern [lindex $register 0]]} {
            set x [expr {$x + [lindex $register 1]}]
            set y [expr {$y + [lindex $register 2]}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no register matches $pattern"
    }
    lappend sites [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ------------------------------------------------------------------------------
# Threshold voltage of each cluster
# ------------------------------------------------------------------------------

# A cluster takes the flavour that the slackest change near it would need:
# the worst setup slack of the registers within reach sets it.
proc cluster_flavour {site registers} {
    set worst 1e9
    foreach register $registers {
        if {[distance $site [lrange $register 1 2]] <= $::spare_reach} {
            set worst [expr {min($worst, [lindex $register 3])}]
        }
    }
    foreach {flavour below} $::spare_vt_slack {
        if {$worst < $below} {
            return [list $flavour $worst]
        }
    }
    return [list R $worst]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set row_height [expr {round($row_height * $dbu)}]
set cluster 0
set cells 0
set placed {}
set report [open $reports/7_spares.txt w]
puts $report [format "%-8s %9s %9s %-8s %10s" cluster x_um y_um flavour slack_ps]
foreach site $sites {
    lassign [cluster_flavour $site $registers] flavour worst
    set prefix [format "spare_%02d" $cluster]
    lassign $site x y
    puts $report [format "%-8s %9.2f %9.2f %-8s %10.1f" $prefix $x $y $flavour $worst]

    set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$flavour] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend placed $tie

    foreach {cell count} $spare_mix {
        set name [string tolower [regsub {x[0-9]+$} $cell {}]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
            if {$master eq "NULL"} {
                error "spares: no master ${cell}_ASAP7_75t_$flavour"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_${name}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            lappend placed $inst
            incr cells
        }
    }

    # Cells start in a stack at the site, a row apart, and are legalized
    # together with the design.
    set offset 0
    foreach inst $placed {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $offset}]
        $inst setPlacementStatus PLACED
        if {![regexp {^DFF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set offset [expr {$offset < 0 ? -$offset : -$offset - $row_height}]
    }
    $low setDoNotTouch 1
    set placed {}
    incr cluster
}
close $report
puts [exec cat $reports/7_spares.txt]
puts "spares: $cluster clusters of [expr {$cells / $cluster}] cells, $cells in all"

# ------------------------------------------------------------------------------
# Legal placement and reach
# ------------------------------------------------------------------------------

connect_supplies
detailed_placement
check_placement -verbose -report_file_name $reports/7_spares_check_placement.rpt

set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        lappend ties [centre $inst]
    }
}
set farthest 0.0
foreach register $registers {
    set place [centre [$block findInst [lindex $register 0]]]
    set nearest 1e9
    foreach tie $ties {
        set nearest [expr {min($nearest, [distance $place $tie])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: every register within %.1f um of a cluster's tie cell" $farthest]

save_stage 7_spares
