# ==============================================================================
# eco_wires.tcl: cells, net list and wire shapes of an ECO route
# ==============================================================================

source [file dirname [info script]]/settings.tcl

set_thread_count $threads

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

# The route sessions read the layout as DEF, so they need no timing views.
proc read_cells {} {
    global kit_dir stack_dir vt_flavours macro_masters
    read_lef $stack_dir/asap7_tech_m7.lef
    foreach vt $vt_flavours {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# One net a line. Every name must be a signal net of the design, listed once.
proc read_net_list {file} {
    set block [ord::get_db_block]
    set stream [open $file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set nets {}
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco route: $file names $name, which is no net of the design"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "eco route: $name is a supply or special net"
        }
        if {[dict exists $nets $name]} {
            error "eco route: $file names $name twice"
        }
        dict set nets $name $net
    }
    if {[dict size $nets] == 0} {
        error "eco route: $file names no net"
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

# Shapes of a net's wire as the layout holds them, extensions and patches
# included: {segment LAYER XL YL XH YH} or {via NAME X Y}, in database units.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list segment [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Layer names of a via, cut included
proc via_layers {via} {
    lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}
