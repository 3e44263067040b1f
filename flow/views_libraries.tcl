# ==============================================================================
# views_libraries.tcl: cell and SRAM timing of one corner
# ==============================================================================

# The sequential libraries come from run-time copies without the condition
# on the clock gates' clock arc. OpenSTA does not reduce that condition to
# true while scan_en is held at 1, and so stops the clock at every gate in
# shift mode.
proc read_view_libraries {corner} {
    global kit_dir vt_flavours macro_masters
    foreach vt $vt_flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SIMPLE 211120.lib.gz SEQ 220123.lib} {
            set file asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
            if {$group eq "SEQ"} {
                read_liberty $::env(VIEW_LIBERTY)/$file
            } else {
                read_liberty $kit_dir/lib/NLDM/$file
            }
        }
    }
    foreach macro $macro_masters {
        read_liberty $kit_dir/lib/NLDM/$macro.lib
    }
}
