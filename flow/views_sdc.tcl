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
# arrival, and the picks differ between corners. The hand-off SDC names one
# register whose early and late arrival lie closest to those of the pick at
# every corner, so it times each corner as its own session does.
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
        set gap 0.0
        dict for {corner pick} $chosen {
            if {![dict exists $arrivals $pick $corner]} {
                error "the pick $pick of $clock at $corner has no arrival"
            }
            foreach time [dict get $corners $corner] pick_time [dict get $arrivals $pick $corner] {
                set gap [expr {max($gap, abs($time - $pick_time))}]
            }
        }
        lappend ranked [list $gap $pin]
    }
    if {![llength $ranked]} {
        error "no register of $clock is timed at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin
    return [list $pin $gap [lsort [dict keys $chosen]]]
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
    return [list -clock $clock -reference_pin "\[get_pins [list [lindex $references($clock) 0]]\]"]
}
interp alias $child source {} child_source
interp alias $child at_mean_arrival {} child_reference

# ------------------------------------------------------------------------------
# Translation
# ------------------------------------------------------------------------------

set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream

set title [file tail $out_sdc]
set output [list \
    "# [string repeat = 78]" \
    "# $title: hand-off constraints of the packer, $mode mode" \
    "# [string repeat = 78]" \
    "#" \
    "# Written by make views from constraints/$mode.sdc and the routed layout," \
    "# and copied into views/ by make views-commit. Times are in ps and" \
    "# capacitances in fF." \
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
    lassign $references($clock) pin gap corners
    set names [string toupper [lsort -command corner_order $corners]]
    set names "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
    set register [lindex [split $pin /] 0]
    set text "Port delays of $clock count from the clock pin of $register,"
    if {$gap == 0} {
        append text " the register nearest the mean clock arrival"
    } else {
        append text " whose arrival lies within [format %.2f $gap] ps of that of the register"
        append text " nearest the mean clock arrival"
    }
    append text " at each of the corners $names."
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
