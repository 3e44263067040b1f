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
set sdc $view_dir/model/func_$corner.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stream
set ::env(SDC) $sdc

load_stage 14_final
read_constraints
read_spef $view_dir/huffman_packer.spef

set model  $view_dir/model/huffman_packer_$corner.lib
set lib    $view_dir/huffman_packer_$corner.lib
write_timing_model -library_name huffman_packer_$corner $model
set abstract [expr {$lib_corner eq [lindex $timing_corners 0]}]
if {$abstract} {
    write_abstract_lef -bloat_occupied_layers $view_dir/model/huffman_packer.lef
}

# ------------------------------------------------------------------------------
# Headers
# ------------------------------------------------------------------------------

# The writer's own comments name the program and its build, and give way
# to a header of the project's, so that the committed copies stay the same
# from one build of the tool to the next.
proc rewrite_header {from to header} {
    set stream [open $from]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    set lines [lsearch -all -inline -not -regexp $lines {^\s*(#|/\*.*\*/\s*$)}]
    set stream [open $to w]
    puts $stream [join [concat $header $lines] \n]
    close $stream
}

set ruler [string repeat = 76]
rewrite_header $model $lib [list \
    "/* $ruler" \
    "   [file tail $lib]: timing model of the packer at $lib_corner" \
    "   $ruler" \
    "" \
    "   Written by make views from the routed layout, its extracted parasitics" \
    "   and the hand-off func.sdc, and copied into views/ by make views-commit." \
    "   Each output has two clock-to-output arcs, and the one with an sdf_cond" \
    "   holds the early times. */"]

if {$abstract} {
    rewrite_header $view_dir/model/huffman_packer.lef $view_dir/huffman_packer.lef [list \
        "# [string repeat = 78]" \
        "# huffman_packer.lef: abstract of the packer" \
        "# [string repeat = 78]" \
        "#" \
        "# Written by make views from the routed layout, and copied into views/" \
        "# by make views-commit." \
        ""]
}
