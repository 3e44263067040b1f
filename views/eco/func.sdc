# ==============================================================================
# func.sdc: hand-off constraints of the packer, func mode
# ==============================================================================
#
# Written by flow/views_sdc.tcl from constraints/func.sdc and the clock tree of
# the layout; make views-commit copies the hand-off copy into views/.
# Times are in ps and capacitances in fF.

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_propagated_clock [all_clocks]

# Scan enable is held low in functional operation, which also opens every
# clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view alone, so they carry twice the OCV of
# the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# ------------------------------------------------------------------------------
# clk: literal input, table load and packed output
# ------------------------------------------------------------------------------

# Port delays of clk count from the clock pin of
# u_crossbar.gen_shift[6].shifted[4]$_DFF_P_. Its clock arrives 3.10 ps
# (early) and 2.96 ps (late) after that of the register nearest the mean clock
# arrival, within 0.65 ps at each of the corners SS, TT and FF. The port
# delays below are moved by those times, the late one in maximum delays and
# the early one in minimum delays, earlier at inputs and later at outputs.
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 610.04 [get_ports {lit_data* lit_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min -3.1 [get_ports {lit_data* lit_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 615.96 [get_ports lit_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min 3.1 [get_ports lit_ready]

set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 467.04 [get_ports {tbl_data* tbl_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min -3.1 [get_ports {tbl_data* tbl_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 472.96 [get_ports tbl_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min 3.1 [get_ports tbl_ready]

set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 422.04 [get_ports pk_tready]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min -3.1 [get_ports pk_tready]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 427.96 [get_ports {pk_tdata* pk_tvalid pk_tlast}]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min 3.1 [get_ports {pk_tdata* pk_tvalid pk_tlast}]

# ------------------------------------------------------------------------------
# clk: reset, scan enable and chains 0 to 14
# ------------------------------------------------------------------------------

set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 468.54 [get_ports {rst_n scan_en}]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min -3.1 [get_ports {rst_n scan_en}]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 468.54 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min -3.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -max 474.46 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk -reference_pin [get_pins {u_crossbar.gen_shift[6].shifted[4]$_DFF_P_/CLK}] -min 3.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# ------------------------------------------------------------------------------
# ring_clk: configuration ring, its reset and chain 15
# ------------------------------------------------------------------------------

# Port delays of ring_clk count from the clock pin of
# u_ring.pending[2]$_DFFE_PP_, whose arrival lies within 0.00 ps of that of
# the register nearest the mean clock arrival at each of the corners SS, TT
# and FF.
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.pending[2]$_DFFE_PP_/CLK}] -max 5000 [get_ports {ring_si ring_shift ring_update ring_rst_n scan_in[15]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.pending[2]$_DFFE_PP_/CLK}] -min 0 [get_ports {ring_si ring_shift ring_update ring_rst_n scan_in[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.pending[2]$_DFFE_PP_/CLK}] -max 5000 [get_ports {ring_so scan_out[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.pending[2]$_DFFE_PP_/CLK}] -min 0 [get_ports {ring_so scan_out[15]}]

# ------------------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------------------

# The ring request and the ring shadow reach the core only through the request
# synchronizer and the holding register that it qualifies. The bound of one core
# period lets the shadow settle before the synchronized request captures it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 943

# The core acknowledge reaches the ring only through the acknowledge
# synchronizer. One core period keeps its wire as short as the request's.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 943

# The clocks are asynchronous, so no hold relation exists from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists from core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The core reset pin is asynchronous and feeds only the first stage of its
# synchronizer. Two core periods are allowed from the edge outside the block,
# because the port arrival also holds the half period outside and the clock
# tree latency of the reference register.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1886

# The ring reset pin is bounded like the core reset, by two ring periods.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 20000

# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
