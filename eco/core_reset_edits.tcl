# ==============================================================================
# core_reset_edits.tcl: spare-cell connections of the port clear
# ==============================================================================

# The base ANDs the synchronizer output into the next state of the three
# port registers on nets that climb to M6, which the ECO holds. The first
# delay flop is therefore ANDed in on low nets next to each register: at
# both OR inputs of the lit-ready gate, after the valid gate and after the
# table-ready AND5. The literal input path of lit_ready is left alone,
# since it has a few picoseconds to spare at 833 ps.

# ------------------------------------------------------------------------------
# First delay flop to the four gates
# ------------------------------------------------------------------------------

# The delay flop's inverter is an INVx1 with the second delay flop beside
# it, and the gates span 155 um, so two spare buffers carry its value: one
# beside the reset chain, which feeds the western gate, and one at 85 um,
# which feeds the three gates to the east.
eco_connect spare_16_buf_0 [list A _20493_/Y Y eco_delay1_west]
eco_connect spare_02_buf_0 [list A eco_delay1_west Y eco_delay1_east]

# ------------------------------------------------------------------------------
# lit_ready
# ------------------------------------------------------------------------------

eco_connect spare_02_and2_0 [list A _20564_/A1 B eco_delay1_east Y eco_lit_open_crossings]
eco_move_load _20564_/A1 eco_lit_open_crossings
eco_connect spare_06_and2_0 [list A _20564_/A2 B eco_delay1_east Y eco_lit_open_valid]
eco_move_load _20564_/A2 eco_lit_open_valid

# ------------------------------------------------------------------------------
# pk_tvalid
# ------------------------------------------------------------------------------

eco_move_driver _20496_/Y eco_valid_next
eco_connect spare_03_and2_0 [list A eco_valid_next B eco_delay1_east Y _12162_]

# ------------------------------------------------------------------------------
# tbl_ready
# ------------------------------------------------------------------------------

eco_move_driver _20583_/Y eco_table_open
eco_connect spare_13_and2_0 [list A eco_table_open B eco_delay1_west Y _12249_]
