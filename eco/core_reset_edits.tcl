# ==============================================================================
# core_reset_edits.tcl: spare-cell connections of the port clear
# ==============================================================================

# ------------------------------------------------------------------------------
# Port clear over both delay flops
# ------------------------------------------------------------------------------

# The base ANDs the synchronizer output (net1552 and net1551) into the next
# state of the three port registers. A spare AND2 beside the reset chain
# takes the first delay flop into net1552, and the table-ready AND5 moves
# from net1551, which also feeds that flop, onto net1552.
set delay1_n _20493_/Y
eco_move_driver rebuffer1552/Y eco_port_sync
eco_connect spare_02_and2_0 [list A eco_port_sync B $delay1_n Y net1552]
eco_move_load _20583_/C net1552
