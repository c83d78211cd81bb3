# Router top global placement

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage pdn
set block [ord::get_db_block]
set_parasitics
read_constraints
set_dont_use $dont_use

# Place inside and around the fence
# Timing-driven mode is left out: its first repair pass ended the session without a message on this netlist.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

save_stage global_place
