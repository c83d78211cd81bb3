# Router top routing

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage repair
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set report_dir $build/reports
file mkdir $report_dir

# Route globally
# Signals use M2 to M7. M8 and M9 carry the bump grid alone.
source $root/flow/lib/route_steps.tcl
lassign [route_global $report_dir/route_congestion.rpt] horizontal vertical overflow

# Judge the global route before detailed routing
# A route with overflow is stopped, since the detailed router would not converge on it. So is one that misses timing by more than repair on the routed wires can recover.
set setup_floor_ps $route_setup_floor_ps
set hold_floor_ps $route_hold_floor_ps
estimate_parasitics -global_routing

# Judge timing in the functional mode
# The flow leaves scan_en free, and its paths into the fabric_clk registers and onto scan enable pins, which sign-off holds constant, were the worst setup (-529.3 ps) and hold (-99.8 ps) endpoints of run top-route-3's first global route.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set global_wns [sta::worst_slack -corner slow -max]
set global_hold [sta::worst_slack -corner fast -min]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts [format "flow: global route: overflow %d (%d horizontal, %d vertical), functional setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $overflow $horizontal $vertical $global_wns $global_hold]
report_clock_skew -setup -corner slow
if {$overflow} {
  error "global route overflows by $overflow"
}
if {$global_wns < $setup_floor_ps || $global_hold < $hold_floor_ps} {
  save_stage global_route
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps, floors %.0f and %.0f)" \
    $global_wns $global_hold $setup_floor_ps $hold_floor_ps]
}

# Route in detail
# The layers come from set_routing_layers, since this router refuses its own layer options.
route_detail route "" -output_maze $build/route_maze.log

# Report
# Wire parasitics here are still estimates from the global route guides.
estimate_parasitics -global_routing
set report_stage route
source $root/flow/lib/report.tcl
report_clock_skew -setup -corner slow
save_stage route
