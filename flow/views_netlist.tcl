# ==============================================================================
# views_netlist.tcl: hand-off netlist and parasitics of the layout
# ==============================================================================

source [file dirname [info script]]/load.tcl

set_thread_count 4
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_libraries
read_def $build_dir/14_final.def

# Fillers and taps have no signal pin and no timing view, so the netlist
# leaves them to the GDS.
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} \
    $view_dir/$::env(TOP).v

# The via resistances are set from the stack's RC table before extraction,
# because the technology LEF gives the cut layers none.
source $stack_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# The date line is cleared, so that two runs on one layout give one file.
set spef $view_dir/$::env(TOP).spef
write_spef $spef.tmp
set input [open $spef.tmp]
set output [open $spef w]
while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    puts $output $line
}
close $input
close $output
file delete $spef.tmp
