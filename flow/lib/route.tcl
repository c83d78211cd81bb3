# Global and detailed routing

source [file join [file dirname [info script]] load.tcl]
open_stage cts
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set report_dir $build/reports
file mkdir $report_dir

# Route globally
source $root/flow/lib/route_steps.tcl
lassign [route_global $report_dir/route_congestion.rpt] horizontal vertical overflow

# Judge the global route before detailed routing
# Incremental repair is left out here. Where the tree stage still misses setup, it misses on clock gate enables by more than repair on global-route parasitics recovers, and that repair is slow.
# A route with overflow is stopped, since the detailed router would not converge on it.
estimate_parasitics -global_routing
set global_wns [sta::worst_slack -corner slow -max]
set global_hold [sta::worst_slack -corner fast -min]
puts [format "flow: global route: overflow %d (%d horizontal, %d vertical), setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $overflow $horizontal $vertical $global_wns $global_hold]
if {$overflow} {
  error "global route overflows by $overflow"
}

# Route in detail
route_detail route "" -output_maze $build/route_maze.log

# Report
# Wire parasitics here are still estimates from the global route guides.
estimate_parasitics -global_routing
set report_stage route
source $root/flow/lib/report.tcl
save_stage route
