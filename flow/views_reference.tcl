# ==============================================================================
# views_reference.tcl: port reference registers of one mode and corner
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/views_libraries.tcl

set_thread_count 4
set lib_corner $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set mode       $::env(VIEW_MODE)

read_view_libraries $lib_corner
read_lef $stack_dir/asap7_tech_m7.lef
foreach vt $vt_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $build_dir/14_final.def
read_spef $view_dir/$::env(TOP).spef

# The mode's own SDC places its port delays against the register nearest
# the mean clock arrival of this corner. That choice and the clock arrival
# of every register are written out, so that the hand-off SDC can name one
# register that suits every corner.
set ::clock_tree_built 1
read_constraints

set table [open $view_dir/reference/${mode}_[string tolower $lib_corner].tsv w]
foreach clock {clk ring_clk} {
    set chosen [lindex [at_mean_arrival $clock] end]
    puts $table [join [list chosen $clock [get_full_name $chosen]] \t]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            puts $table [join [list arrival $clock [get_full_name $pin] $early $late] \t]
        }
    }
}
close $table
