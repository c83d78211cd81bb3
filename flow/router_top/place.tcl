# Router top placement and repair

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage global_place
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
set_parasitics
read_constraints
set_dont_use $dont_use

source [file join [file dirname [info script]] fence.tcl]

# Buffer ports
# Link pins run straight to the partition pins under them, where no row lies, so their nets are kept out of buffering and repair.
set_dont_touch [get_nets {hop_n_* hop_e_* hop_s_* hop_w_*}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement

# Repair setup at the slow corner
# Both corners are loaded, so the fast corner is not made worse. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
legalize
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect
connect_switched

# Report
estimate_parasitics -placement
source $root/flow/lib/report.tcl
save_stage place
