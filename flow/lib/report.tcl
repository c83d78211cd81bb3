# Timing report

if {![info exists report_stage]} {
  set report_stage place
}
set report_dir $build/reports
file mkdir $report_dir
set report $report_dir/${report_stage}_timing.rpt

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary
set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
set cell_area 0.0
set cells 0
set slvt 0
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [format "stage %s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast), %d cells, SLVT %.1f%%, utilization %.1f%%" \
  $report_stage $setup_wns $setup_tns $hold_wns $hold_tns \
  $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100.0 * $cell_area / $core_area}]]
puts "flow: $summary"
set handle [open $report_dir/${report_stage}_summary.txt w]
puts $handle $summary
close $handle
