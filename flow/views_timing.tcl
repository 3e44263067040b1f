# ==============================================================================
# views_timing.tcl: worst slack of the hand-off views, one mode and corner
# ==============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_libraries.tcl

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

read_view_libraries $corner

# The netlist, parasitics and constraints must read without a message.
sta::redirect_string_begin
read_verilog $view_dir/$::env(TOP).v
link_design $::env(TOP)
read_spef $view_dir/$::env(TOP).spef
read_sdc $view_dir/$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} {
    error "the views do not read cleanly: $line"
}

# ------------------------------------------------------------------------------
# Worst slack by kind of endpoint
# ------------------------------------------------------------------------------

# Slack in ps, with register and clock gate inputs kept apart from output
# ports as the sign-off report lists them
set worst [dict create setup {} output_setup {} hold {} output_hold {}]
foreach {side kind} {max setup min hold} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set name $kind
        if {[[$end pin] is_top_level_port]} {
            set name output_$kind
        }
        set slack [expr {[$end slack] * 1e12}]
        if {[dict get $worst $name] eq {} || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_full_name [$end pin]]]
        }
    }
}

set report [open $::env(VIEW_REPORT) w]
dict for {name entry} $worst {
    if {$entry eq {}} {
        error "no $name endpoint is timed"
    }
    puts $report [format "%-6s %-3s %-13s %9.2f  %s" $mode $corner $name {*}$entry]
}
close $report
