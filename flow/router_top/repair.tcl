# Router top hold repair after the clock tree

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage cts
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

source [file join [file dirname [info script]] fence.tcl]

# Repair hold at the fast corner
# Both corners are loaded, so hold buffers never break setup at the slow corner. The margin covers the change to extracted parasitics.
# Setup is left as placement's repair and the tree leave it. After the tree, repair_timing -setup did not finish its first pass: 40 minutes and more in the tree stage's own session (runs top-cts-3 and top-cts-4), and over 10 minutes in a session of its own with scan_en and test_mode held at 0 (run top-cts-5), with the timer's threads in its tag search.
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
