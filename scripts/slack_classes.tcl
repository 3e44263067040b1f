# ==============================================================================
# slack_classes.tcl: worst setup slack and failing endpoints by path class
# ==============================================================================
#
# CLASS_RUN=build/signoff/NAME CLASS_MODE=func CLASS_CORNER=SS CLASS_OUT=TSV \
#     openroad -exit scripts/slack_classes.tcl
#
# Reads what a sign-off run's own timing session read (its layout, its
# extraction at the corner, its Liberty list and the mode's SDC) and writes
# for each path class the worst setup slack, the count of endpoints below
# zero and below 20 ps, and the worst path. This is a diagnostic for closure,
# not a sign-off check: the sign-off command's timing stands.
#
# Classes, in the order of the first that matches a path:
#   literal      starts at lit_* or ends at lit_ready
#   table_output starts or ends at a tbl_* or pk_* port
#   sram         starts or ends at an SRAM pin (read and write)
#   prefix       ends in u_prefix
#   crossbar     ends in u_crossbar
#   merge        ends in u_merge
#   output       ends in u_output or a page buffer's registers
#   other        any other endpoint

foreach name {CLASS_RUN CLASS_MODE CLASS_CORNER CLASS_OUT} {
    if {![info exists ::env($name)]} {
        puts "slack_classes: $name is not set"
        exit 1
    }
}

source [file dirname [info script]]/signoff_session.tcl
set failure [load_signoff_session $::env(CLASS_RUN) $::env(CLASS_MODE) $::env(CLASS_CORNER)]
if {$failure ne ""} {
    puts "slack_classes: $failure"
    exit 1
}

proc class_of {start end} {
    if {[regexp {^lit_} $start] || $end eq "lit_ready"} { return literal }
    if {[regexp {^(tbl_|pk_)} $start] || [regexp {^(tbl_|pk_)} $end]} { return table_output }
    foreach pin [list $start $end] {
        if {[regexp {\.u_ram(/|$)} $pin]} { return sram }
    }
    if {[regexp {^u_prefix\.} $end]} { return prefix }
    if {[regexp {^u_crossbar\.} $end]} { return crossbar }
    if {[regexp {^u_merge\.} $end]} { return merge }
    if {[regexp {^(u_output|u_buffer[01])\.} $end]} { return output }
    return other
}

set classes {literal table_output sram prefix crossbar merge output other}
foreach class $classes {
    set worst($class) ""
    set failing($class) 0
    set near($class) 0
    set example($class) ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100]
foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [$path pin]]
    # Registers by instance name, SRAMs with their pin
    regsub {/[A-Z0-9]+$} $end {} end_name
    regsub {/[A-Z0-9]+$} $start {} start_name
    set class [class_of $start_name $end_name]
    if {$slack < 0} { incr failing($class) }
    if {$slack < 20} { incr near($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start_name -> $end_name"
    }
}

set out [open $::env(CLASS_OUT) w]
puts $out "class\tworst_ps\tfailing\tbelow_20ps\tworst_path"
foreach class $classes {
    set value [expr {$worst($class) eq "" ? "above 100" : [format %.1f $worst($class)]}]
    puts $out "$class\t$value\t$failing($class)\t$near($class)\t$example($class)"
}
close $out
puts "slack_classes: [llength $paths] endpoints within 100 ps, written to $::env(CLASS_OUT)"
