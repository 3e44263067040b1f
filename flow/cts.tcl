# ==============================================================================
# cts.tcl: clock trees, SRAM clock pins and timing repair
# ==============================================================================

source [file dirname [info script]]/corners.tcl

load_corner_stage 8_placed
read_mode func [dict get $timing_modes func]
source $stack_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
source_layout_hook

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every data port gets a buffer of its own between it and the logic.
# buffer_ports passes over inputs under case analysis (scan_en), which get
# theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
            || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name port_buffer_[$bterm getName] -net_name port_net_[$bterm getName]
        lappend unbuffered [$bterm getName]
    }
}
puts "port buffers: inserted by hand on [llength $unbuffered] inputs: $unbuffered"

detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off until the
# register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# Spare flip-flops take no part in shaping the tree either: they join the
# nearest leaf once it stands, so that the tree is built for the design's
# own registers alone.
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        lappend spare_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Buffers alone, so that every net of the tree keeps the clock's sense and
# the SRAM feeds below can be traced through it.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew \
    -max_skew $clock_max_skew \
    -no_inverters

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Nets reached from a clock port through tree buffers alone, and among them
# those that reach register clock pins.
proc leaf_nets {port} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                set is_leaf 1
            }
        }
        if {$is_leaf && [$net getBTermCount] == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock tree: net [$net getName] has no driver"
}

# A leaf buffer slows down under the load of an SRAM clock pin (25 fF), so
# each SRAM gets a buffer of its own, fed $sram_clock_lead levels above the
# feed of the nearest leaf buffer, or from the root buffer. A feed never
# climbs to the port's own net, where its load would slow the whole tree. The SRAMs are
# then clocked about 80 ps ahead of the registers at SS, which removes most
# hold buffers at their inputs (55 ps of hold after the derate) and gives
# the read the time that the address path does not need.
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/9_sram_clocks.txt w]
foreach {iterm old_net} $sram_pins {
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach net [leaf_nets $old_net] {
        lassign [[driver $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed [[[driver $best] findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set above [[[driver $feed] findITerm A] getNet]
        if {[$above getBTermCount] > 0} {
            break
        }
        set feed $above
    }
    $iterm connect $feed
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$sram getName]/clk] \
        -location [list [expr {($pin_x + $side * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock
    puts $report [format "%-40s %-28s %6.1f um" [$sram getName] [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
}
close $report

# ------------------------------------------------------------------------------
# Spare flip-flops onto the nearest leaf
# ------------------------------------------------------------------------------

foreach {iterm old_net} $spare_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach net [leaf_nets [[lindex [$old_net getBTerms] 0] getName]] {
        lassign [[driver $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
puts "clock tree: [expr {[llength $spare_clock_pins] / 2}] spare flip-flops on their nearest leaf"

# ------------------------------------------------------------------------------
# Clock gates of the input registers fed ahead
# ------------------------------------------------------------------------------

# The registers that capture the literal, table and output-ready inputs sit
# behind clock gates, and the gate and its own buffers put them about 20 ps
# (FF) after the mean arrival of the tree, from which the port budgets count.
# Their hold then took three to five buffers on every input, in the setup
# path of the same input. Each such gate is fed $input_gate_lead level higher
# up the tree instead.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set gate [driver $net]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            return $gate
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$gate findITerm A] getNet]
    }
    return {}
}

# Hold needs buffers only on short paths, so the registers are those that
# an input reaches through $input_gate_depth cells at most, the port buffer
# included.
proc registers_near {net depth} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[regexp {^(SDFH|DFF)} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

set input_gates {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set matched 0
    foreach pattern $input_gate_ports {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    foreach inst [registers_near [$bterm getNet] $input_gate_depth] {
        set gate [clock_gate_of $inst]
        if {$gate ne {}} {
            dict set input_gates [$gate getName] $gate
        }
    }
}
set report [open $reports/9_input_gates.txt w]
dict for {name gate} $input_gates {
    set iterm [$gate findITerm CLK]
    set old_net [$iterm getNet]
    set feed $old_net
    for {set level 0} {$level < $input_gate_lead} {incr level} {
        set above [[[driver $feed] findITerm A] getNet]
        if {[$above getBTermCount] > 0} {
            break
        }
        set feed $above
    }
    $iterm disconnect
    $iterm connect $feed
    if {[llength [$old_net getITerms]] == 1} {
        set buffer [driver $old_net]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
    puts $report [format "%-40s %-24s -> %s" $name [$old_net getName] [$feed getName]]
}
close $report

# ------------------------------------------------------------------------------
# Registers of the literal handshake on a clock buffer of their own
# ------------------------------------------------------------------------------

# lit_valid reaches the ready and valid registers of the literal input, and
# its paths there have the narrowest window of the block at 833 ps: about
# 10 ps of setup at SS and 10 ps of hold at FF (run layout-26), where each ps
# of hold bought by delay on the data path costs about 2.2 ps of setup. Their
# leaf buffer drives 21 registers over a long net, so its delay changes
# little from FF to SS, and they sit early at SS and late at FF against the
# mean arrival, the wrong way on both counts. These registers get a small
# RVT buffer of their own, fed from the net above their leaf: its delay is
# nearly all cell, which is slow at SS and fast at FF, so they move a few
# ps earlier at SS and more at FF.
set own_leaf_pins {}
foreach inst [$block getInsts] {
    foreach pattern $own_leaf_registers {
        if {[string match $pattern [$inst getName]]} {
            lappend own_leaf_pins [$inst findITerm CLK]
        }
    }
}
if {[llength $own_leaf_pins] != [llength $own_leaf_registers]} {
    error "clock tree: [llength $own_leaf_pins] registers match own_leaf_registers, not [llength $own_leaf_registers]"
}
set leaf [[lindex $own_leaf_pins 0] getNet]
foreach iterm $own_leaf_pins {
    if {[$iterm getNet] ne $leaf} {
        error "clock tree: the registers of own_leaf_registers hang on different leaves"
    }
}
set feed [[[driver $leaf] findITerm A] getNet]
set names {}
set sum_x 0
set sum_y 0
foreach iterm $own_leaf_pins {
    $iterm disconnect
    $iterm connect $feed
    lappend names [[$iterm getInst] getName]/CLK
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $own_leaf_pins]
insert_buffer -buffer_cell $own_leaf_buffer -load_pins $names \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name own_leaf -net_name own_leaf
set report [open $reports/9_own_leaf.txt w]
puts $report "[join $names { }]: [$leaf getName] -> [$feed getName] through $own_leaf_buffer"
close $report

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves and gates, and their
# skew took a hold buffer on many such scan inputs. Within each chain the
# flops are now grouped by the leaf net of their clock, groups in the order
# in which the chain first meets them. The first and last flops stay, so the
# chains keep their ports, lengths and clocks.
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

set report [open $reports/9_scan_order.txt w]
puts $report [format "%-6s %7s %13s %12s" chain length leaves_before leaves_after]
for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[set si [scan_successor $net]] ne {}} {
        set inst [$si getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "scan: chain $chain does not end"
        }
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set order [list $first]
    dict for {leaf members} $groups {
        if {$leaf ne $last_leaf} {
            lappend order {*}$members
        }
    }
    if {[dict exists $groups $last_leaf]} {
        lappend order {*}[dict get $groups $last_leaf]
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
        error "scan: chain $chain lost flops in its new order"
    }
    set changes_before 0
    set changes_after 0
    foreach list [list $flops $order] counter {changes_before changes_after} {
        set previous {}
        foreach inst $list {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set si [[lindex $order $index] findITerm SI]
        $si disconnect
        $si connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    }
    puts $report [format "%-6d %7d %13d %12d" $chain [llength $order] $changes_before $changes_after]
}
close $report

# Buffers and inverters that served a scan input alone are left without a
# load.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [$net getBTermCount] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so every mode is read again.
set ::clock_tree_built 1
read_modes
detailed_placement
estimate_parasitics -placement
align_port_delays 9_cts
report_clock_skew -digits 1 > $reports/9_clock_skew_tree.rpt
report_scenes $reports/9_slack_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/9_check_placement.rpt
connect_supplies
check_supply_pins

report_scenes $reports/9_slack.rpt
report_clock_skew -digits 1 > $reports/9_clock_skew.rpt
set report [open $reports/9_cts.rpt w]
puts $report [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2     %.1f" [cell_area]]
close $report
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $reports/9_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/9_hold_$scene.rpt
}

save_stage 9_cts
