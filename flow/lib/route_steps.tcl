# Routing steps shared by the partitions' and the top's route and ECO stages

# Route globally and return the overflow as {horizontal vertical total}
# The router's own total line is read. A log without it is an error, never a clean route.
proc route_global {report_file} {
  pin_access
  tee -variable global_log "global_route \
    -congestion_iterations 30 \
    -congestion_report_file $report_file \
    -verbose"
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $global_log -> horizontal vertical overflow]} {
    error "no overflow total in the global route report"
  }
  return [list $horizontal $vertical $overflow]
}

# Route in detail and stop on any violation that the router leaves
# A log without the router's count is an error, never a clean route. A failed route is saved under the stage name with _failed. The label names the step in the flow's messages.
proc route_detail {stage label args} {
  global build
  tee -variable detail_log "detailed_route \
    -output_drc $build/reports/${stage}_drc.rpt \
    $args \
    -verbose 1"
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $detail_log]
  if {![llength $counts]} {
    error "no violation count in the detailed route log"
  }
  set violations [lindex $counts end]
  puts "flow: ${label}detailed route: $violations violations"
  if {$violations} {
    save_stage ${stage}_failed
    error "detailed route left $violations violations in stage $stage"
  }
}
