# Router top timing repair after the clock tree

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage cts
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

source [file join [file dirname [info script]] fence.tcl]

# Repair setup at the slow corner
# This runs in a session of its own. In the tree stage's session, after its delay buffers had been put in and taken out, the first pass of repair_timing -setup did not end in 40 minutes (runs top-cts-3 and top-cts-4), while a session opened on the tree's database made a move every 4 s or so.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 20 -max_iterations $tree_setup_iterations
legalize

# Repair hold at the fast corner
# Both corners are loaded, so hold buffers never break setup at the slow corner. The margin covers the change to extracted parasitics.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -repair_tns 100
legalize
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect
connect_switched
check_fence

# Report
estimate_parasitics -placement
set report_stage repair
source $root/flow/lib/report.tcl
save_stage repair
