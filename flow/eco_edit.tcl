# ==============================================================================
# eco_edit.tcl: spare-cell connections on the frozen routed base
# ==============================================================================

source [file dirname [info script]]/load.tcl

read_libraries
read_db $::env(ECO_BASE)

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Edit commands
# ------------------------------------------------------------------------------

set touched [dict create]
set cut [dict create]
set spares_used [dict create]

# A net by a pin of the base (INSTANCE/PIN), by its name, or new (eco_*).
proc eco_net {reference} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([A-Za-z0-9]+)$} $reference -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco: $reference is on no net"
        }
        return $net
    }
    set net [$block findNet $reference]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $reference]} {
        error "eco: no net $reference in the base"
    }
    return [odb::dbNet_create $block $reference]
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A net that loses a pin is cut: its old wires would reach a pin that is
# no longer its own.
proc cut {net} {
    touch $net
    dict set ::cut [$net getName] 1
}

proc eco_connect {inst_name pins} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        error "eco: $inst_name is no spare cell"
    }
    if {[dict exists $::spares_used $inst_name]} {
        error "eco: spare $inst_name is used twice"
    }
    dict set ::spares_used $inst_name [[$inst getMaster] getName]

    # Spares and their tie nets are held against repair in the base.
    $inst setDoNotTouch 0
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $inst_name has no pin $pin"
        }
        set net [eco_net $reference]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            cut $old
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
    }
}

# The driver pin moves to a new net, and the old net waits for a spare.
proc eco_move_driver {pin new_name} {
    if {![regexp {^(.+)/([A-Za-z0-9]+)$} $pin -> inst_name pin_name]} {
        error "eco: $pin is not INSTANCE/PIN"
    }
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    if {![$iterm isOutputSignal]} {
        error "eco: $pin is no output"
    }
    cut [$iterm getNet]
    $iterm disconnect
    set net [eco_net $new_name]
    $iterm connect $net
    touch $net
}

# A load pin of the base moves to another net.
proc eco_move_load {pin reference} {
    if {![regexp {^(.+)/([A-Za-z0-9]+)$} $pin -> inst_name pin_name]} {
        error "eco: $pin is not INSTANCE/PIN"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
        error "eco: $pin is no input"
    }
    set net [eco_net $reference]
    cut [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

foreach edits $::env(ECO_EDITS) {
    source $edits
}

# ------------------------------------------------------------------------------
# Checks of the edited netlist
# ------------------------------------------------------------------------------

# Every touched net has one driver and a load, unless it is a tie net that
# lost all its loads.
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers"
    }
    if {$loads == 0 && ![string match spare_*_low $name]} {
        error "eco: net $name has no load"
    }
}

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------

# A base net that only gains loads keeps its wires, and the route adds a
# branch to them. Every other touched net is routed anew. A kept net with
# wire above the ECO's top layer is routed in a first pass of its own, with
# a top layer high enough to leave its wire in place.
proc highest_level {wire} {
    set highest 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    return $highest
}

set top_level [[[[ord::get_db] getTech] findLayer $eco_max_layer] getRoutingLevel]
set all [open $build_dir/1_edit_nets.txt w]
set high [open $build_dir/1_edit_high.txt w]
set rest [open $build_dir/1_edit_rest.txt w]
set kept [open $build_dir/1_edit_rest_kept.txt w]
set branched 0
set high_count 0
dict for {name net} $touched {
    set wire [$net getWire]
    puts $all $name
    if {$wire ne "NULL" && ![dict exists $cut $name]} {
        incr branched
        if {[highest_level $wire] > $top_level} {
            puts $high $name
            incr high_count
            continue
        }
        puts $kept $name
    } elseif {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $rest $name
}
foreach stream [list $all $high $rest $kept] {
    close $stream
}

set report [open $reports/1_edit.txt w]
puts $report [format "%-24s %-24s" spare master]
dict for {name master} $spares_used {
    puts $report [format "%-24s %-24s" $name $master]
}
puts $report "spares_used     [dict size $spares_used]"
puts $report "nets_touched    [dict size $touched]"
puts $report "nets_branched   $branched"
puts $report "nets_first_pass $high_count"
close $report
puts [exec cat $reports/1_edit.txt]

save_stage 1_edit
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build_dir/1_edit.v
