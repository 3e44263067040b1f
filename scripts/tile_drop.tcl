# ==============================================================================
# tile_drop.tcl: static drop of the tile's own grid, one corner
# ==============================================================================

# Run by the router with TILE_LAYOUT, STACK_DIR, BLOCK_VIEWS, SDC, CORNER,
# SUPPLY (volts), FEEDS and JOINS (the grid stage's lists of feed points and
# of joins to the blocks' straps), ACTIVITY and OUTPUT set. A tile of several blocks names the stems of their views in
# BLOCKS and its own top in TILE_TOP. A block draws no current here: its
# own feed points, ideal sources, supply it, and its drop comes from its
# own runs. The tile's cells are fed at the tile's own feed points alone,
# so none of its current reaches them through a block. Each block's joins
# are counted with and without a feed point of the tile, and the tile's
# worst drop next to them is reported apart, since only through its joins
# can the tile's drop add to a block's.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set corner  $::env(CORNER)
set supply  $::env(SUPPLY)

set top packer_tile
if {[info exists ::env(TILE_TOP)]} {
    set top $::env(TILE_TOP)
}
if {[info exists ::env(BLOCKS)]} {
    set blocks $::env(BLOCKS)
} else {
    set blocks [list $::env(BLOCK_VIEWS)/huffman_packer]
}

read_lef $::env(STACK_DIR)/asap7_tech_m7.lef
foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach block $blocks {
    read_lef $block.lef
}
foreach vt {R L SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
}
foreach block $blocks {
    read_liberty ${block}_[string tolower $corner].lib
}
read_db $::env(TILE_LAYOUT)/12_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(STACK_DIR)/setRC.tcl
read_spef $::env(TILE_LAYOUT)/$top.spef

# Every data net toggles at the given rate a cycle, a bound for random
# literal data; the clocks toggle twice a cycle.
set_power_activity -global -activity $::env(ACTIVITY)

# ------------------------------------------------------------------------------
# Sources and drop
# ------------------------------------------------------------------------------

set stream [open $::env(FEEDS)]
set feeds [split [string trim [read $stream]] \n]
close $stream

# Joins of each block, and the tile's feed points that lie on them
set single [lindex [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}] 0]
set stream [open $::env(JOINS)]
set joins {}
foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] == 6} {
        set line [linsert $line 0 $single]
    }
    if {[llength $line] != 7} {
        error "tile drop: unread line of $::env(JOINS): $line"
    }
    lassign $line owner net side x0 y0 x1 y1
    set fed 0
    foreach feed $feeds {
        lassign $feed name feed_owner layer x y
        if {$name eq $net && $feed_owner eq "tile" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set fed 1
        }
    }
    lappend joins [list $owner $net $fed [expr {$x0 - 3.0}] [expr {$y0 - 6.0}] [expr {$x1 + 3.0}] [expr {$y1 + 6.0}]]
}
close $stream
set owners [lsort -unique [lmap join $joins {lindex $join 0}]]
if {[llength $owners] == 0} {
    error "tile drop: no join in $::env(JOINS)"
}

set table [open $::env(OUTPUT) w]
puts $table [join {net corner part sources unfed drop_mv drop_pct pin} \t]
foreach net {VDD VSS} {
    set sources {}
    foreach line $feeds {
        lassign $line name owner layer x y
        if {$name eq $net && $owner eq "tile"} {
            lappend sources "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply : 0.0}]"
        }
    }
    if {[llength $sources] == 0} {
        error "tile drop: no feed point of the tile on $net in $::env(FEEDS)"
    }
    set vsrc $::env(OUTPUT).$net.vsrc
    set stream [open $vsrc w]
    puts $stream [join $sources \n]
    close $stream

    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set voltages $::env(OUTPUT).$net.csv
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

    # Worst pin voltage against the source's, over the tile and next to
    # each block's joins
    set stream [open $voltages]
    set rows [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    if {[llength $rows] == 0} {
        error "tile drop: no pin voltage of $net was written"
    }
    set worst [dict create tile {0.0 {}}]
    foreach owner $owners {
        dict set worst $owner {0.0 {}}
    }
    foreach row $rows {
        lassign [split $row ,] pin terminal layer x y volts
        if {![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict [string trim $volts]]} {
            error "tile drop: unread line of $voltages: $row"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set parts [list tile]
        foreach join $joins {
            lassign $join owner join_net fed x0 y0 x1 y1
            if {$join_net eq $net && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend parts $owner
            }
        }
        foreach part [lsort -unique $parts] {
            if {$drop > [lindex [dict get $worst $part] 0]} {
                dict set worst $part [list $drop $pin]
            }
        }
    }

    foreach part [concat tile $owners] {
        lassign [dict get $worst $part] drop pin
        if {$pin eq ""} {
            error "tile drop: no pin of $net lies next to the joins of $part"
        }
        if {$part eq "tile"} {
            set count [llength $sources]
            set unfed 0
        } else {
            set own [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $joins $net] $part]
            set count [llength $own]
            set unfed [llength [lsearch -all -exact -index 2 $own 0]]
        }
        puts $table [format "%s\t%s\t%s\t%d\t%d\t%.3f\t%.4f\t%s" $net $corner $part $count $unfed \
            [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $pin]
    }
}
close $table
