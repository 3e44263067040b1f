# ==============================================================================
# settings.tcl: layout settings of the packer by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit and libraries
# ------------------------------------------------------------------------------

set kit_dir        $::env(FLOW_HOME)/platforms/asap7
set stack_dir      $::env(STACK_DIR)
set vt_flavours    {R L SL}
set lib_corner     SS
set macro_masters  {fakeram7_256x32 fakeram_256x128}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* SDF*}
set site_name      asap7sc7p5t
set threads        8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization    0.46
set aspect         1.5
# The east and west margins are wider than the north and south ones, so
# that the die, like the core, is exactly 1.5 times as wide as it is high.
set core_margin_x  1.62
set core_margin_y  1.08
set row_height     0.27
set site_width     0.054

# Core size in um, fixed at the first synthesis from 1,783.8 um2 of cells
# and 7,022.4 um2 of macros at the utilization above. Emptied, it is
# computed again from the netlist.
set core_size      {169.290 112.860}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

set codebook_master   fakeram7_256x32
set buffer_master     fakeram_256x128
set three_high_min    130.0

# With columns of two the codebook block is too wide for a west strip, so
# the first column stands at the west core edge and the input registers sit
# in the first lane channel, within 20 um of their pins.
set input_strip       0.0
set lane_channel      14.04
set pair_gap          1.08
set macro_row_gap     2.0
set buffer_channel    4.32
set output_strip      14.04
set logic_channel_min 14.0
set macro_halo        2.0
set macro_x_step      0.054
set macro_y_step      0.048

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_we   M4
set pin_layer_ns   M5
set pin_corner_gap 5.0

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   20.0
set tap_row_min    2.0

# Pitches are per rail. On M5 and M7 the two rails alternate at half the
# pitch, and on M6 they run in pairs at the pair gap (centre to centre).
# M5 stands at half the pitch of the first estimate, because the drop on
# the rails between M5 straps under the densest logic set the worst point.
# Over the SRAMs it is about halved again, to 30 M5 tracks, because the M5
# straps between the M6 pairs carry the whole SRAM current.
set rail_width     0.018
set m5_width       0.12
set m5_pitch       2.7
set sram_m5_pitch  1.44
# Clearance from an SRAM strap's edge to the ends of the M4 supply stripes
set sram_strap_gap 0.1

# The core straps stop short of the macro halo, so that the rails of the
# rows just outside the halo still get vias.
set grid_halo      1.0
set m6_width       0.544
set m6_pitch       6.0
set m6_pair_gap    0.64
set m7_width       0.544
set m7_pitch       15.0
set m67_cut_pitch  0.078
set feed_pitch     30.0

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set min_layer       M2
set max_layer       M7
set clock_min_layer M4
set layer_adjust    {M2 0.5 M3 0.3 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set place_density   0.62
set place_seed      1

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains_clk 15
set scan_ring_chain 15
set scan_en_fanout  32
set scan_en_buffer  BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Cells of one cluster, by master without its flavour suffix and count. The
# AO22 with an inverter serves as a multiplexer, since the kit has none.
set spare_mix {
    NAND2x1  2    NOR2x1   2    INVx1    2    AND2x2   1
    OR2x2    1    AND3x1   1    OR3x1    1    AND4x1   1
    OR4x1    1    NAND3x1  1    NOR3x1   1    AOI21x1  1
    OAI21x1  1    AO22x1   1    AOI22x1  1    XOR2x1   1
    BUFx2    1    DFFHQNx1 1
}
set spare_tie          TIELOx1
set spare_reach        18.0
set spare_dense_groups {u_output.length* u_merge.* u_literal.*}
# Clear box at each mouth of a gap between stacked SRAMs, in um beyond the
# SRAM edge and beyond the gap
set spare_mouth_depth  8.0
set spare_mouth_height 4.0
# Flavour by the worst setup slack in ps within reach, at SS and 833 ps
set spare_vt_slack     {SL 100 L 250}

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

set timing_corners {SS FF}
set timing_modes   {func constraints/func_1200.sdc shift constraints/shift_1200.sdc}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead   3
set input_gate_ports  {lit_* tbl_* pk_tready}
set input_gate_depth  2
set input_gate_lead   1
set own_leaf_registers {u_literal.ready_q* u_literal.in_valid*}
set own_leaf_buffer    BUFx2_ASAP7_75t_R
set port_buffer       BUFx2_ASAP7_75t_R
set clock_max_slew    50
set clock_max_skew    30
set setup_margin      10
set hold_margin       5
# The layout stages time the inputs' hold with this much more than sign-off
# asks (their minimum input delays are lowered by it), so that repair to
# the hold margin leaves the port paths, the block's narrowest hold at FF,
# near release 1.0's 11.4 ps at sign-off.
set port_hold_margin  7
# Hold left short by repair is mended by a buffer at one load pin, where
# setup keeps its margin after about this much delay at SS, or else by
# cells of its shortest path set to a slower threshold voltage, where setup
# through them keeps the floor (flow/eco.tcl). Mends aim 2 ps above the
# repair margin, because the hold-bound input paths have setup to spare.
set hold_mend_buffer      BUFx2_ASAP7_75t_R
set hold_mend_setup_cost  30
set hold_mend_setup_floor 5
set hold_mend_margin      7

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_layer_adjust {M2 0.5 M3 0.3 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set route_setup_floor  -15
set route_seed         1
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# ECO routing
# ------------------------------------------------------------------------------

# A metal-only ECO routes only its changed nets, below the masks that the
# ECO's sign-off holds.
set eco_min_layer   M2
set eco_max_layer   M4
