# Router logs that the shared routing steps must refuse
# Run with tclsh: the router's commands are stood in by procedures that print a chosen log, and each case must end in an error.

set build [file join [pwd] build_route_log_faults]
file mkdir $build/reports
set saved {}
proc pin_access {} {}
proc save_stage {stage} { lappend ::saved $stage }
proc tee {flag name command} {
  upvar 1 $name text
  set text $::router_log
}
proc global_route {args} {}
proc detailed_route {args} {}
source [file join [file dirname [info script]] ../../flow/lib/route_steps.tcl]

set failures 0
proc expect_error {label script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "case: $label: refused ($message)"
  } else {
    puts "case: FAIL $label: accepted"
    incr ::failures
  }
}

# A global route log without the total line
set router_log "GRT-0096 Final congestion report:\nLayer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow\n"
expect_error "global route without a total" { route_global $build/reports/congestion.rpt }

# A detailed route log without a violation count
set router_log "DRT-0199 Number of guides: 10\n"
expect_error "detailed route without a count" { route_detail case "" }

# A detailed route that leaves violations, and is saved as failed
set router_log "Number of violations = 120\nNumber of violations = 3\n"
expect_error "detailed route with 3 violations" { route_detail case "" }
if {[lsearch -exact $saved case_failed] < 0} {
  puts "case: FAIL the failed route was not saved"
  incr failures
}

# A clean log passes, so the cases above fail for their fault alone
set router_log "Number of violations = 7\nNumber of violations = 0\n"
if {[catch {route_detail case ""} message]} {
  puts "case: FAIL clean detailed route refused ($message)"
  incr failures
}
set router_log "Total          1000          10     1.00%          0 /  0 /  0\n"
if {[catch {route_global $build/reports/congestion.rpt} result] || $result ne {0 0 0}} {
  puts "case: FAIL clean global route read as $result"
  incr failures
}
file delete -force $build
if {$failures} {
  puts "FAIL route log cases: $failures"
  exit 1
}
puts "PASS route log cases: every faulty log refused, clean logs read"
