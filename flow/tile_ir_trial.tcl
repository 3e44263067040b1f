# ==============================================================================
# tile_ir_trial.tcl: a trial copy of a tile's final DEF for the drop
# ==============================================================================

# The sign-off command takes a feed point only on a wire of the tile's own
# supply net, and refuses the blocks' feed points, which lie on the blocks'
# supply pins. This trial draws the tile's M7 onto each block's M7 supply
# pins, rectangle for rectangle, so that the blocks' feed points lie on
# wires of the tile. It adds no metal to the layout: every rectangle is one
# of the block's own. The copy is written to TRIAL_DEF for a drop run
# outside the release flow, and the tile's own databases are not touched.

source [file dirname [info script]]/tile_load.tcl

load_stage 12_final

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

set report [open $::env(TRIAL_REPORT) w]
set drawn 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        set mterm [[$inst getMaster] findMTerm $net_name]
        if {$mterm eq "NULL" || $swire eq ""} {
            error "trial: [$inst getName] or the tile has no $net_name"
        }
        set count 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M7"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                odb::dbSBox_create $swire $m7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $net_name \
                    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
                incr count
            }
        }
        if {$count == 0} {
            error "trial: [$inst getName] has no M7 pin of $net_name"
        }
        incr drawn $count
    }
}
close $report
if {$drawn == 0} {
    error "trial: the tile holds no block"
}
puts "trial: $drawn M7 rectangles drawn on the blocks' supply pins"

write_def $::env(TRIAL_DEF)
