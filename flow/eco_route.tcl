# ==============================================================================
# eco_route.tcl: routes the changed nets of a metal-only ECO
# ==============================================================================

source [file dirname [info script]]/eco_wires.tcl

set route_dir $::env(ECO_ROUTE_DIR)
set reports   $route_dir/reports
file mkdir $reports
file delete $route_dir/eco_route.def
set start [clock milliseconds]

read_cells
read_def $::env(ECO_EDITED)
set block [ord::get_db_block]
set routed [read_net_list $::env(ECO_NETS)]
set kept [expr {[info exists ::env(ECO_KEPT)] ? [read_net_list $::env(ECO_KEPT)] : [dict create]}]

dict for {name net} $routed {
    if {[dict exists $kept $name]} {
        continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        error "eco route: $name still has wires in the edited DEF"
    }
}
dict for {name net} $kept {
    if {![dict exists $routed $name] || [$net getWire] eq "NULL"} {
        error "eco route: kept net $name is not routed or has no wire"
    }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every other net becomes special, with its wire copied shape for shape into
# special wires, because the router moves the regular wires of neighbours
# and trunks to make way, and reroutes any regular net with wire above its
# top layer. The copies keep the exact metal (widths of non-default rules,
# patches and line-end extensions), so that spacing to the new wires is
# judged against what is drawn. This session is only a scratch copy: the
# final DEF takes nothing from it but the routed nets.
#
# The router keeps the wider spacing of a non-default rule only from
# regular wires, so new wires may come closer than that to a clock trunk.
# The check of the final DEF measures it.
set held_nets 0
set held_shapes 0
set bare_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare_nets [$net getName]
        }
    } else {
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $shape kind layer xl yl xh yh
                odb::dbSBox_create $special $layer $xl $yl $xh $yh NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
# The router keeps the wider spacing of the clock trunks' rule only from
# regular wires, and the trunks are held here as special ones. The routed
# nets take that rule themselves for the route, so that they keep its
# spacing from the trunks, and from everything else. Its widths are the
# layers' own, so the splice drops it again and leaves the same metal.
set spacing_rule [lindex [$block getNonDefaultRules] 0]
if {$spacing_rule eq ""} {
    error "eco route: the layout holds no non-default rule"
}
dict for {name net} $routed {
    $net setNonDefaultRule $spacing_rule
}
set held [clock milliseconds]

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $eco_min_layer-$eco_max_layer -clock $eco_min_layer-$eco_max_layer
global_route -congestion_report_file $reports/eco_route_congestion.rpt
set globally_routed [clock milliseconds]

# A kept net with wire above the top layer would be routed anew, so the
# router's top layer is then the highest of the kept wires. Such nets are
# routed in a pass of their own, ahead of the rest.
set top_layer $eco_max_layer
set tech [[ord::get_db] getTech]
dict for {name net} $kept {
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "segment"} {
            set layer [lindex $shape 1]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                set top_layer [$layer getName]
            }
        }
    }
}

detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $eco_min_layer \
    -top_routing_layer $top_layer \
    -or_seed $route_seed \
    -verbose 1
set detail_routed [clock milliseconds]

# ------------------------------------------------------------------------------
# Splice into the edited DEF
# ------------------------------------------------------------------------------

write_def $route_dir/eco_route_scratch.def
if {![file exists $reports/eco_route_drc.rpt]} {
    error "eco route: the router wrote no violation report"
}
set stream [open $reports/eco_route_drc.rpt]
set left [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if {$left > 0} {
    error "eco route: the router left $left violations, see $reports/eco_route_drc.rpt"
}

exec python3 [file dirname [info script]]/../scripts/eco_splice.py splice \
    $::env(ECO_EDITED) $route_dir/eco_route_scratch.def $::env(ECO_NETS) \
    $route_dir/eco_route.def >@ stdout 2>@ stderr
set spliced [clock milliseconds]

set report [open $reports/eco_route.rpt w]
puts $report [format "routed_nets       %d" [dict size $routed]]
puts $report [format "router_markers    %d" $left]
puts $report [format "held_nets         %d" $held_nets]
puts $report [format "held_shapes       %d" $held_shapes]
puts $report [format "held_unwired      %d" [llength $bare_nets]]
puts $report [format "read_hold_s       %.1f" [expr {($held - $start) / 1000.0}]]
puts $report [format "global_route_s    %.1f" [expr {($globally_routed - $held) / 1000.0}]]
puts $report [format "detailed_route_s  %.1f" [expr {($detail_routed - $globally_routed) / 1000.0}]]
puts $report [format "write_splice_s    %.1f" [expr {($spliced - $detail_routed) / 1000.0}]]
puts $report [format "total_s           %.1f" [expr {($spliced - $start) / 1000.0}]]
close $report
puts [exec cat $reports/eco_route.rpt]
if {[llength $bare_nets] > 0} {
    puts "eco route: held nets without wire: [lrange $bare_nets 0 9]"
}
