# ==============================================================================
# eco_load.tcl: routed ECO layout into a stage database
# ==============================================================================

source [file dirname [info script]]/load.tcl

read_libraries
read_def $::env(ECO_ROUTED)
connect_supplies
check_supply_pins
save_stage 13_eco
