# ==============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==============================================================================
#
# CHECK_DEF=DEF CHECK_NETLIST=V STACK_DIR=DIR [CHECK_SETTINGS=TCL] openroad -exit scripts/check_floorplan.tcl

# The settings of the level's own flow, the packer's by default
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
} else {
    source [file dirname [info script]]/../flow/settings.tcl
}

set faults 0
proc fault {text} {
    puts "check_floorplan: FAIL $text"
    incr ::faults
}
proc note {text} {
    puts "check_floorplan: $text"
}

foreach name {CHECK_DEF CHECK_NETLIST STACK_DIR} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: FAIL $name is not set or not readable"
        exit 1
    }
}

read_lef $stack_dir/asap7_tech_m7.lef
foreach vt $vt_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach layer [list $min_layer $max_layer $clock_min_layer] {
    if {[lsearch -exact $allowed $layer] < 0} {
        fault "settings route on $layer"
    }
}
if {$max_layer ne "M7"} {
    fault "top routing layer is $max_layer, not M7"
}
foreach layer {M8 M9 V7 V8 V9} {
    if {[[$db getTech] findLayer $layer] ne "NULL"} {
        fault "technology still holds $layer"
    }
}
set def_file [open $::env(CHECK_DEF)]
set line_number 0
while {[gets $def_file line] >= 0} {
    incr line_number
    if {[regexp {^TRACKS} $line]} {
        continue
    }
    if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $line -> layer]} {
        fault "DEF line $line_number uses $layer"
        break
    }
}
close $def_file

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect) > 0.005 * $aspect} {
    fault [format "core aspect %.3f, not %.2f" $ratio $aspect]
}
if {$core_width <= $core_height} {
    fault "long edges are not north and south"
}
if {$core_size ne {}} {
    lassign $core_size width height
    if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
        fault [format "core %.3f x %.3f differs from the fixed outline %s" $core_width $core_height $core_size]
    }
}

# Utilization counts the synthesized cells and the macros over the core.
set netlist_area 0.0
set netlist_file [open $::env(CHECK_NETLIST)]
while {[gets $netlist_file line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL"} {
            set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $netlist_file
set start_fill [expr {100 * $netlist_area / ($core_width * $core_height)}]
if {$core_size eq {} && abs($start_fill - 100 * $utilization) > 0.5} {
    fault [format "starting utilization %.2f%%, not %.0f%%" $start_fill [expr {100 * $utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        fault "[$inst getName] is not placed"
    }
}
note [format "core %.3f x %.3f um, starting utilization %.2f%%, placed %.2f%%" \
    $core_width $core_height $start_fill [expr {100 * $placed_area / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros: sides, orientation and keep-outs
# ------------------------------------------------------------------------------

set codebook {}
set buffers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $codebook_master} {
        lappend codebook $inst
    } elseif {$name eq $buffer_master} {
        lappend buffers $inst
    } elseif {[[$inst getMaster] isBlock]} {
        fault "unexpected macro [$inst getName]"
    }
}
if {[llength $codebook] < 8 || [llength $codebook] > 12 || [llength $buffers] != 2} {
    fault "found [llength $codebook] codebook and [llength $buffers] page buffer SRAMs"
}

# Pins lie on the west edge of the unflipped master, so R0 faces west and MY
# faces east.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 { return west }
        MY { return east }
        default { return other }
    }
}

set codebook_east 0
foreach inst $codebook {
    set box [$inst getBBox]
    set codebook_east [expr {max($codebook_east, [um [$box xMax]])}]
    set side [pin_side $inst]
    if {$side eq "other"} {
        fault "[$inst getName] is [$inst getOrient], neither R0 nor MY"
        continue
    }
    # The facing partner stands across a logic channel, pins towards it.
    set partner {}
    foreach other $codebook {
        set next [$other getBBox]
        if {[$next yMin] != [$box yMin]} {
            continue
        }
        if {$side eq "east" && [$next xMin] > [$box xMax] && [pin_side $other] eq "west"} {
            set gap [um [expr {[$next xMin] - [$box xMax]}]]
        } elseif {$side eq "west" && [$next xMax] < [$box xMin] && [pin_side $other] eq "east"} {
            set gap [um [expr {[$box xMin] - [$next xMax]}]]
        } else {
            continue
        }
        if {$partner eq {} || $gap < [lindex $partner 1]} {
            set partner [list $other $gap]
        }
    }
    if {$partner eq {}} {
        fault "[$inst getName] has no partner facing its pins"
    } elseif {[lindex $partner 1] < $logic_channel_min - 1e-6} {
        fault [format "[$inst getName] faces its partner across %.2f um" [lindex $partner 1]]
    }
}
foreach inst $buffers {
    if {[pin_side $inst] ne "west"} {
        fault "[$inst getName] is [$inst getOrient], pins not facing west"
    }
    if {[um [[$inst getBBox] xMin]] < $codebook_east} {
        fault "[$inst getName] is not east of the codebook"
    }
}
if {[llength $buffers] == 2 && [[[lindex $buffers 0] getBBox] yMin] != [[[lindex $buffers 1] getBBox] yMin]} {
    fault "page buffers are not side by side"
}
if {$codebook_east > 0.6 * $core_width + [um [$core xMin]]} {
    fault [format "codebook reaches x = %.1f um, past the west part of the core" $codebook_east]
}

# Every macro keeps its halo free of cells, and a blockage covers it.
set keep_outs {}
foreach inst [concat $codebook $buffers] {
    set box [$inst getBBox]
    set halo [list [expr {max([$core xMin], [$box xMin] - round($macro_halo * $dbu))}] \
                   [expr {max([$core yMin], [$box yMin] - round($macro_halo * $dbu))}] \
                   [expr {min([$core xMax], [$box xMax] + round($macro_halo * $dbu))}] \
                   [expr {min([$core yMax], [$box yMax] + round($macro_halo * $dbu))}]]
    lappend keep_outs [list [$inst getName] $halo]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $halo 0] && [$area yMin] <= [lindex $halo 1] &&
            [$area xMax] >= [lindex $halo 2] && [$area yMax] >= [lindex $halo 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no blockage covers the halo of [$inst getName]"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign [lindex $keep_out 1] llx lly urx ury
        if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
            if {$intruders < 5} {
                fault "[$inst getName] lies in the halo of [lindex $keep_out 0]"
            }
            incr intruders
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] further cells in macro halos"
}

# ------------------------------------------------------------------------------
# SRAM supply vias
# ------------------------------------------------------------------------------

# Every M5 strap that crosses an M4 supply stripe of an SRAM must hold a via
# to it on that crossing. The grid generator drops a via that does not fit
# the stripe, with a warning only.
proc boxes_of {inst net_name layer_name} {
    set boxes {}
    set area [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        fault "[$inst getName] is $orient"
        return {}
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$orient in {R0 MX}} {
                    set llx [expr {[$area xMin] + [$box xMin]}]
                    set urx [expr {[$area xMin] + [$box xMax]}]
                } else {
                    set llx [expr {[$area xMax] - [$box xMax]}]
                    set urx [expr {[$area xMax] - [$box xMin]}]
                }
                if {$orient in {R0 MY}} {
                    set lly [expr {[$area yMin] + [$box yMin]}]
                    set ury [expr {[$area yMin] + [$box yMax]}]
                } else {
                    set lly [expr {[$area yMax] - [$box yMax]}]
                    set ury [expr {[$area yMax] - [$box yMin]}]
                }
                lappend boxes [list $llx $lly $urx $ury]
            }
        }
    }
    return $boxes
}

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    if {$via eq "NULL"} {
        return {}
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set dropped 0
foreach inst [concat $codebook $buffers] {
    set area [$inst getBBox]
    foreach net_name {VDD VSS} {
        set stripes [boxes_of $inst $net_name M4]
        if {[llength $stripes] == 0} {
            fault "[$inst getName] has no M4 stripes on $net_name"
            continue
        }
        set straps {}
        set vias {}
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fault "no supply net $net_name"
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
                    [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
                    continue
                }
                if {[$box isVia]} {
                    if {[via_layers $box] eq {M4 M5}} {
                        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M5"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set crossings 0
        set tied 0
        foreach strap $straps {
            lassign $strap strap_llx strap_lly strap_urx strap_ury
            set on_strap {}
            foreach via $vias {
                if {[lindex $via 0] > $strap_llx && [lindex $via 0] < $strap_urx} {
                    lappend on_strap [lindex $via 1]
                }
            }
            foreach stripe $stripes {
                lassign $stripe llx lly urx ury
                if {$strap_llx >= $urx || $llx >= $strap_urx || $strap_lly >= $ury || $lly >= $strap_ury} {
                    continue
                }
                incr crossings
                foreach y $on_strap {
                    if {$y > $lly && $y < $ury} {
                        incr tied
                        break
                    }
                }
            }
        }
        puts [format "check_floorplan: supply %-36s %-3s %4d crossings %4d with vias" \
            [$inst getName] $net_name $crossings $tied]
        if {$crossings == 0} {
            fault "no M5 strap crosses the $net_name stripes of [$inst getName]"
        }
        incr dropped [expr {$crossings - $tied}]
    }
}
if {$dropped > 0} {
    fault "$dropped crossings of an M5 strap and an SRAM supply stripe have no via"
}

# ------------------------------------------------------------------------------
# Pins: edges, layers and bus order
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return none
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
    if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
    if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
    if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
    return [list inside $layer 0]
}

set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        lit_* - tbl_*        { set want west }
        pk_*                 { set want east }
        ring_*               { set want south }
        clk - rst_n - scan_* { set want north }
        default              { set want unknown }
    }
    lassign [edge_of $bterm] edge layer position
    if {$edge ne $want} {
        fault "port $name is on the $edge edge, not $want"
        continue
    }
    set want_layer [expr {$edge in {west east} ? $pin_layer_we : $pin_layer_ns}]
    if {$layer ne $want_layer} {
        fault "port $name is on $layer, not $want_layer"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index $position]
    }
}
dict for {bus bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        fault "bus $bus is not in bit order along its edge"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
    set want_clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
        set scan_loads {}
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend scan_loads $load
            }
        }
        if {$ended} {
            break
        }
        if {[llength $scan_loads] != 1} {
            fault "chain $chain breaks after $length flops: [llength $scan_loads] scan inputs follow"
            break
        }
        set inst [[lindex $scan_loads 0] getInst]
        if {[dict exists $in_chain [$inst getName]]} {
            fault "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set in_chain [$inst getName] $chain
        if {[clock_port $inst] ne $want_clock} {
            fault "chain $chain holds [$inst getName], clocked by [clock_port $inst]"
        }
        if {[regexp {(^|\.)stage1($|[^0-9A-Za-z_])} [$inst getName]]} {
            fault "chain $chain holds the synchronizer stage [$inst getName]"
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        fault "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_clk - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
    fault "core chains differ in length by $spread flops: $core_lengths"
}
set enabled {}
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE"} {
        dict set enabled [[$load getInst] getName] 1
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $in_chain [$inst getName]]} {
            fault "scan flop [$inst getName] is in no chain"
        }
        if {![dict exists $enabled [$inst getName]]} {
            fault "scan flop [$inst getName] does not take scan_en"
        }
    } elseif {[regexp {^DFF} $master] && ![regexp {(^|\.)stage1($|[^0-9A-Za-z_])} [$inst getName]]
              && ![string match spare_* [$inst getName]]} {
        fault "flop [$inst getName] has no scan"
    }
}
note "chains of $lengths flops, $scan_flops scan flops"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every spare has its inputs on its cluster's tie net and its outputs open,
# a spare flip-flop is clocked and in no chain, and every register lies
# within reach of a cluster.
proc location {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set spares 0
set clusters {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {![regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> cluster kind]} {
        continue
    }
    if {$kind eq "tie"} {
        dict set clusters $cluster [location $inst]
        continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [$inst getName]/[$mterm getName]
        if {[$mterm getName] eq "CLK"} {
            if {$net eq "NULL" || [$net getName] eq "${cluster}_low"} {
                fault "spare flop $pin is not clocked"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                fault "spare output $pin drives [$net getName]"
            }
        } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
            fault "spare input $pin is not on ${cluster}_low"
        }
    }
}
# The level's upper bound on the share of spares, 4% by default
set share_max 4.0
if {[info exists ::env(CHECK_SPARE_SHARE_MAX)]} {
    set share_max $::env(CHECK_SPARE_SHARE_MAX)
}
set share [expr {100.0 * $spares / $cells}]
if {$share < 2.0 || $share > $share_max} {
    fault [format "spares are %.1f%% of the cells, outside 2 to %g%%" $share $share_max]
}
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [location $inst] x y
    set nearest 1e9
    dict for {cluster place} $clusters {
        lassign $place cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
if {$farthest > $spare_reach + 2.0} {
    fault [format "a register lies %.1f um from the nearest spare cluster" $farthest]
}
note [format "%d spares in %d clusters, %.1f%% of %d cells, every register within %.1f um of a cluster" \
    $spares [dict size $clusters] $share $cells $farthest]

if {$faults > 0} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: pass"
