# ==============================================================================
# views.tcl: abstract LEF and one corner's timing model
# ==============================================================================

source [file dirname [info script]]/load.tcl

set_thread_count 4

# One corner a session, because with several loaded the model of the fast
# corner would take the slow clock-to-output.
set lib_corner $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set corner     [string tolower $lib_corner]
file mkdir $view_dir/model

# The model must not count the driving cell of the clock port into every
# arc, so the hand-off SDC is read without its set_driving_cell lines.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]

# The parent reads one model a corner in both of its modes, so scan_en is
# left free here and the model also holds its setup and hold arcs to both
# clocks for scan shift. Holding it at 0 hid only those arcs, because
# scan_in and scan_out pass the same cells in either mode.
set scan_case {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]\s*$}
if {[llength [lsearch -all -regexp $lines $scan_case]] != 1} {
    error "views: $::env(SDC) does not hold scan_en at 0 in exactly one line"
}
set lines [lsearch -all -inline -not -regexp $lines $scan_case]

set stream_lines $lines
set sdc $view_dir/model/func_$corner.sdc
set stream [open $sdc w]
puts $stream [join $lines \n]
close $stream
set ::env(SDC) $sdc

load_stage 14_final
read_constraints
read_spef $view_dir/$::env(TOP).spef

set model  $view_dir/model/$::env(TOP)_$corner.lib
set lib    $view_dir/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner $model

# ------------------------------------------------------------------------------
# Model header
# ------------------------------------------------------------------------------

# The writer's own comments name the program and its build, and give way
# to a header of the project's, so that the committed copies stay the same
# from one build of the tool to the next.
set stream [open $model]
set lines [split [string trimright [read $stream]] \n]
close $stream
set lines [lsearch -all -inline -not -regexp $lines {^\s*(#|/\*.*\*/\s*$)}]

# ------------------------------------------------------------------------------
# Derates of the clock-to-output arcs
# ------------------------------------------------------------------------------

# The writer derates the setup and hold arcs as the SDC asks, but leaves the
# clock-to-output arcs at their underated delays. A parent times the block
# by its model alone, with no derate of its own on the instance, so those
# arcs are scaled here by the SDC's cell and net derates: the early arc
# (the one with an sdf_cond) by the early derate and the other by the late.
set derate [dict create]
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        set found [lsearch -all -inline -regexp $stream_lines \
            "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s+-$kind\\s*\$"]
        if {[llength $found] != 1} {
            error "views: the SDC has no single global $side $kind derate"
        }
        dict set derate $side $kind [lindex [lindex $found 0] 2]
    }
    if {[dict get $derate $side cell_delay] != [dict get $derate $side net_delay]} {
        error "views: the $side cell and net derates differ"
    }
}

proc scale_values {line factor} {
    set scaled {}
    set rest $line
    while {[regexp -indices {[-0-9.]+(e[-+]?[0-9]+)?} $rest range]} {
        lassign $range first last
        set number [string range $rest $first $last]
        append scaled [string range $rest 0 [expr {$first - 1}]]
        append scaled [string trimright [string trimright [format %.2f [expr {$number * $factor}]] 0] .]
        set rest [string range $rest [expr {$last + 1}] end]
    }
    return $scaled$rest
}

# A lumped pin cannot hold what the parent's driver does to the slew on the
# block's own wire behind it. At the tile that left setup and hold checks
# up to 1.94 ps optimistic against flat timing (scan_in[15] hold, shift
# mode, run tile-01), so every check gets a guard of 2.5 ps.
set check_guard 2.5

proc offset_values {line offset} {
    set shifted {}
    set rest $line
    while {[regexp -indices {[-0-9.]+(e[-+]?[0-9]+)?} $rest range]} {
        lassign $range first last
        set number [string range $rest $first $last]
        append shifted [string range $rest 0 [expr {$first - 1}]]
        append shifted [string trimright [string trimright [format %.2f [expr {$number + $offset}]] 0] .]
        set rest [string range $rest [expr {$last + 1}] end]
    }
    return $shifted$rest
}

set derated {}
set arcs 0
set checks 0
set index 0
while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend derated $line
        incr index
        continue
    }
    # One timing group, to its closing brace
    set depth 0
    set group {}
    while 1 {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        lappend group $line
        incr index
        if {$depth == 0} {
            break
        }
    }
    regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
    if {$type in {combinational combinational_rise combinational_fall falling_edge three_state_enable three_state_disable}} {
        error "views: the model has a $type arc, whose derate is not handled"
    }
    if {$type in {setup_rising hold_rising}} {
        set in_check 0
        foreach line $group {
            if {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
                set in_check 1
            } elseif {$in_check && [regexp {^\s*\}} $line]} {
                set in_check 0
            } elseif {$in_check} {
                set line [offset_values $line $check_guard]
            }
            lappend derated $line
        }
        incr checks
        continue
    }
    if {$type ne "rising_edge"} {
        lappend derated {*}$group
        continue
    }
    set factor [dict get $derate [expr {[regexp {sdf_cond} [join $group \n]] ? "early" : "late"}] cell_delay]
    set in_delay 0
    foreach line $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set in_delay 1
        } elseif {$in_delay && [regexp {^\s*\}} $line]} {
            set in_delay 0
        } elseif {$in_delay} {
            set line [scale_values $line $factor]
        }
        lappend derated $line
    }
    incr arcs
}
if {$arcs == 0 || $checks == 0} {
    error "views: the model has $arcs clock-to-output arcs and $checks setup and hold checks"
}
set lines $derated

set commit_folder views/
set commit_rule   views-commit
if {[info exists ::env(VIEW_COMMIT_FOLDER)]} {
    set commit_folder $::env(VIEW_COMMIT_FOLDER)
    set commit_rule   $::env(VIEW_COMMIT_RULE)
}

set ruler [string repeat = 76]
set header [list \
    "/* $ruler" \
    "   [file tail $lib]: timing model of the packer at $lib_corner" \
    "   $ruler" \
    "" \
    "   Written by make views from the routed layout, its extracted parasitics" \
    "   and the hand-off func.sdc with scan_en left free, and copied into $commit_folder" \
    "   by make $commit_rule. Each output has two clock-to-output arcs, and the" \
    "   one with an sdf_cond holds the early times. Every arc carries the" \
    "   block's own derates, and every setup and hold check a guard of" \
    "   $check_guard ps. */"]
set stream [open $lib w]
puts $stream [join [concat $header $lines] \n]
close $stream

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract is written last, after the model that make takes as its
# target, and gets its header and the cuts for the supply join in
# flow/views_lef.py, which reads the GDS.
if {$lib_corner eq [lindex $timing_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/model/$::env(TOP).lef
}
