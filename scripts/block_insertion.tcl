# ==============================================================================
# block_insertion.tcl: mean register arrival behind the block's clock pins
# ==============================================================================

# Run by sta with CORNER, BLOCK_VIEWS (netlist, parasitics, hand-off SDC),
# BLOCK_TOP and OUTPUT set. The arrival counts from the block's clock pin: the SDC's
# set_driving_cell lines are left out, so the modelled port driver adds
# nothing. Each register counts midway between its early and late arrival,
# as the integration notes count it.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set corner  $::env(CORNER)
set views   $::env(BLOCK_VIEWS)
set top     $::env(BLOCK_TOP)

foreach vt {R L SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
}
read_liberty $kit_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $kit_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef

set stream [open $views/func.sdc]
set lines [split [read $stream] \n]
close $stream
set sdc $::env(OUTPUT).sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Arrival at every register
# ------------------------------------------------------------------------------

set table [open $::env(OUTPUT) w]
puts $table [join {clock corner registers mean_ps min_ps max_ps} \t]
foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    set low {}
    set high {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "insertion: no arrival read at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2}]
        set sum [expr {$sum + $arrival}]
        incr count
        set low [expr {$low eq {} ? $arrival : min($low, $arrival)}]
        set high [expr {$high eq {} ? $arrival : max($high, $arrival)}]
    }
    if {$count == 0} {
        error "insertion: no register on $clock"
    }
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $corner $count [expr {$sum / $count}] $low $high]
}
close $table
