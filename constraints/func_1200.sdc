# ==============================================================================
# func_1200.sdc: functional mode constraints of the packer, 1.2 GHz grade
# ==============================================================================

set core_period  833
set ring_period 10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held low in functional operation, which also opens every
# clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view alone, so they carry twice the OCV of
# the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: literal input, table load and packed output
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 613 [get_ports {lit_data* lit_valid}]
set_input_delay  {*}$core -min   0 [get_ports {lit_data* lit_valid}]
set_output_delay {*}$core -max 613 [get_ports lit_ready]
set_output_delay {*}$core -min   0 [get_ports lit_ready]

set_input_delay  {*}$core -max 470 [get_ports {tbl_data* tbl_valid}]
set_input_delay  {*}$core -min   0 [get_ports {tbl_data* tbl_valid}]
set_output_delay {*}$core -max 470 [get_ports tbl_ready]
set_output_delay {*}$core -min   0 [get_ports tbl_ready]

set_input_delay  {*}$core -max 425 [get_ports pk_tready]
set_input_delay  {*}$core -min   0 [get_ports pk_tready]
set_output_delay {*}$core -max 425 [get_ports {pk_tdata* pk_tvalid pk_tlast}]
set_output_delay {*}$core -min   0 [get_ports {pk_tdata* pk_tvalid pk_tlast}]

# ------------------------------------------------------------------------------
# clk: reset, scan enable and chains 0 to 14
# ------------------------------------------------------------------------------

set core_half [expr {0.5 * $core_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max $core_half [get_ports {rst_n scan_en}]
set_input_delay  {*}$core -min 0          [get_ports {rst_n scan_en}]
set_input_delay  {*}$core -max $core_half [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0          [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core -min 0          [get_ports $core_scan_out]

# ------------------------------------------------------------------------------
# ring_clk: configuration ring, its reset and chain 15
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5000 [get_ports {ring_si ring_shift ring_update ring_rst_n scan_in[15]}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_si ring_shift ring_update ring_rst_n scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_so scan_out[15]}]
set_output_delay {*}$ring -min    0 [get_ports {ring_so scan_out[15]}]

# ------------------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------------------

# The ring request and the ring shadow reach the core only through the request
# synchronizer and the holding register that it qualifies. The bound of one core
# period lets the shadow settle before the synchronized request captures it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period

# The core acknowledge reaches the ring only through the acknowledge
# synchronizer. One core period keeps its wire as short as the request's.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period

# The clocks are asynchronous, so no hold relation exists from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists from core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The core reset pin is asynchronous and feeds only the first stage of its
# synchronizer. Two core periods are allowed from the edge outside the block,
# because the port arrival also holds the half period outside and the clock
# tree latency of the reference register.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {2 * $core_period}]

# The ring reset pin is bounded like the core reset, by two ring periods.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [expr {2 * $ring_period}]

# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
