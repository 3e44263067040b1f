# ==============================================================================
# views_sdc.tcl: hand-off SDC of one mode, in plain commands
# ==============================================================================
#
# tclsh flow/views_sdc.tcl MODE SOURCE.sdc REFERENCE_DIR OUT.sdc
#
# The mode's own SDC is run in a child interpreter in which every SDC
# command is written out with its arguments as values, and its comments are
# copied in place. Variables, loops and arithmetic are resolved, and the
# mean-arrival reference of each clock becomes a literal register pin.

lassign $argv mode source_sdc reference_dir out_sdc

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# Each corner's own SDC session picks the register nearest the mean clock
# arrival, and the picks differ between corners, while a plain SDC can name
# one pin. No single register comes within 1 ps of every corner's pick, but
# some follow the picks at a nearly constant distance. The hand-off SDC
# names the register whose distance varies least over the corners, for the
# early and the late arrival alike, and moves the port delays by the middle
# of that distance, so each corner is timed as its own session times it.
proc choose_reference {clock tables} {
    set chosen {}
    set arrivals {}
    foreach table $tables {
        set corner [lindex [split [file rootname [file tail $table]] _] end]
        set stream [open $table]
        foreach line [split [string trim [read $stream]] \n] {
            set fields [split $line \t]
            if {[lindex $fields 1] ne $clock} {
                continue
            }
            switch [lindex $fields 0] {
                chosen  { dict set chosen $corner [lindex $fields 2] }
                arrival { dict set arrivals [lindex $fields 2] $corner [lrange $fields 3 4] }
                default { error "$table: unreadable line '$line'" }
            }
        }
        close $stream
        if {![dict exists $chosen $corner]} {
            error "$table: no register is chosen for $clock"
        }
    }

    set ranked {}
    dict for {pin corners} $arrivals {
        if {[dict size $corners] != [dict size $chosen]} {
            continue
        }
        set spread 0.0
        set offsets {}
        foreach index {0 1} {
            set distances {}
            dict for {corner pick} $chosen {
                if {![dict exists $arrivals $pick $corner]} {
                    error "the pick $pick of $clock at $corner has no arrival"
                }
                lappend distances [expr {[lindex [dict get $corners $corner] $index]
                                         - [lindex [dict get $arrivals $pick $corner] $index]}]
            }
            set low [tcl::mathfunc::min {*}$distances]
            set high [tcl::mathfunc::max {*}$distances]
            set spread [expr {max($spread, ($high - $low) / 2)}]
            lappend offsets [expr {round(($high + $low) / 2 * 100) / 100.0}]
        }
        lappend ranked [list $spread $pin {*}$offsets]
    }
    if {![llength $ranked]} {
        error "no register of $clock is timed at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] spread pin early late
    return [dict create pin $pin spread $spread early $early late $late corners [lsort [dict keys $chosen]]]
}

set tables [lsort [glob -nocomplain $reference_dir/${mode}_*.tsv]]
if {![llength $tables]} {
    error "no reference tables for $mode in $reference_dir"
}
foreach clock {clk ring_clk} {
    set references($clock) [choose_reference $clock $tables]
}

# ------------------------------------------------------------------------------
# Child interpreter
# ------------------------------------------------------------------------------

set child [interp create]
$child eval {
    set ::emitted {}
    set ::clock_tree_built 1

    # Braces only where a value needs them
    proc word {value} {
        if {[string index $value 0] eq "\[" || [regexp {^[-\w.*]+$} $value]} {
            return $value
        }
        return "{$value}"
    }

    # A list of names is written as one braced word.
    proc query {command args} {
        return "\[[join [concat $command [lmap value $args { word [join $value] }]]]\]"
    }
    foreach command {get_ports get_pins get_clocks get_lib_cells get_cells get_nets
                     all_clocks all_inputs all_outputs all_registers} {
        interp alias {} $command {} query $command
    }

    proc unknown {command args} {
        lappend ::emitted [join [concat $command [lmap value $args { word $value }]]]
        return
    }

    # A port delay against a reference pin takes that pin's distance from
    # the mean arrival off its value. The timer takes the reference's late
    # arrival for maximum delays and its early one for minimum delays, at
    # inputs and outputs alike.
    foreach command {set_input_delay set_output_delay} {
        proc $command {args} [string map [list COMMAND $command] {
            set at [lsearch -exact $args -reference_pin]
            if {$at >= 0} {
                set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
                set kind [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : ""}]
                if {$kind eq ""} {
                    error "COMMAND against a reference pin needs -max or -min"
                }
                set edge [dict get {max late min early} $kind]
                set sign [expr {"COMMAND" eq "set_input_delay" ? -1 : 1}]
                set offset [reference_offset $clock $edge]
                for {set index 0} {$index < [llength $args]} {incr index} {
                    set value [lindex $args $index]
                    if {$value in {-clock -reference_pin}} {
                        incr index
                    } elseif {![string match -* $value]} {
                        set delay [expr {round(($value + $sign * $offset) * 100) / 100.0}]
                        if {$delay == round($delay)} {
                            set delay [expr {int($delay)}]
                        }
                        lset args $index $delay
                        break
                    }
                }
            }
            unknown COMMAND {*}$args
        }]
    }
}

# The sign-off command's own Tcl is left out, and its reference becomes a
# literal pin.
proc child_source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "$path: only the sign-off command's sdc.tcl may be sourced"
    }
}
proc child_reference {clock} {
    global references
    if {![info exists references($clock)]} {
        error "no reference register for $clock"
    }
    return [list -clock $clock -reference_pin "\[get_pins [list [dict get $references($clock) pin]]\]"]
}
proc child_offset {clock edge} {
    global references
    return [dict get $references($clock) $edge]
}
interp alias $child source {} child_source
interp alias $child at_mean_arrival {} child_reference
interp alias $child reference_offset {} child_offset

# ------------------------------------------------------------------------------
# Translation
# ------------------------------------------------------------------------------

set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream

set commit_folder views/
set commit_rule   views-commit
if {[info exists ::env(VIEW_COMMIT_FOLDER)]} {
    set commit_folder $::env(VIEW_COMMIT_FOLDER)
    set commit_rule   $::env(VIEW_COMMIT_RULE)
}

set title [file tail $out_sdc]
set output [list \
    "# [string repeat = 78]" \
    "# $title: hand-off constraints of the packer, $mode mode" \
    "# [string repeat = 78]" \
    "#" \
    "# Written by flow/views_sdc.tcl from $source_sdc and the clock tree of" \
    "# the layout; make $commit_rule copies the hand-off copy into $commit_folder." \
    "# Times are in ps and capacitances in fF." \
    "" \
    "set_units -time ps -capacitance fF"]

# The source's own banner is replaced by the one above.
set at 0
while {$at < [llength $lines] && [string match #* [lindex $lines $at]]} {
    incr at
}

# The comment on a clock's reference stands right above the port delays.
proc reference_comment {clock} {
    global references
    set pin [dict get $references($clock) pin]
    set names [string toupper [lsort -command corner_order [dict get $references($clock) corners]]]
    set names "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
    set register [lindex [split $pin /] 0]
    set early [dict get $references($clock) early]
    set late [dict get $references($clock) late]
    if {$early == 0 && $late == 0} {
        set text "Port delays of $clock count from the clock pin of $register, whose arrival"
        append text " lies within [format %.2f [dict get $references($clock) spread]] ps"
        append text " of that of the register nearest the mean clock arrival at each of the"
        append text " corners $names."
    } else {
        set text "Port delays of $clock count from the clock pin of $register. Its clock"
        append text " arrives [format %.2f $early] ps (early) and [format %.2f $late] ps (late)"
        append text " after that of the register nearest the mean clock arrival, within"
        append text " [format %.2f [dict get $references($clock) spread]] ps at each of the"
        append text " corners $names. The port delays below are moved by those times, the"
        append text " late one in maximum delays and the early one in minimum delays, earlier"
        append text " at inputs and later at outputs."
    }
    return [wrap_comment $text]
}

proc wrap_comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text " "] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    return $lines
}

proc corner_order {first second} {
    expr {[lsearch {ss tt ff} $first] - [lsearch {ss tt ff} $second]}
}

set chunk {}
set closing 0
for {} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {$chunk eq {} && [string trim $line] eq {}} {
        if {!$closing} {
            lappend output $line
        }
        continue
    }
    if {$chunk eq {} && [string match #* [string trim $line]]} {
        lappend output $line
        set closing 0
        continue
    }
    append chunk $line \n
    if {![info complete $chunk]} {
        continue
    }
    if {[regexp {\[at_mean_arrival (\w+)\]} $chunk -> clock]} {
        lappend output {*}[reference_comment $clock]
        set closing 1
    }
    $child eval {set ::emitted {}}
    $child eval $chunk
    set emitted [$child eval {set ::emitted}]
    if {[llength $emitted]} {
        lappend output {*}$emitted
        set closing 0
    }
    set chunk {}
}
if {$chunk ne {}} {
    error "$source_sdc: the last command is incomplete"
}

# Runs of blank lines that resolved variables leave behind are closed up.
set text [regsub -all {\n{3,}} [join $output \n] \n\n]
set stream [open $out_sdc w]
puts $stream [string trimright $text]
close $stream
