# Clock move records that the clock-only ECO round must refuse
# Run with tclsh from the repository: each case writes a record and reads it with clock_moves_off (flow/router_top/partition_clock.tcl); the good record must give its one move off its estimate, and every bad one must end in an error.

source [file join [file dirname [info script]] ../../flow/router_top/partition_clock.tcl]
set dir [file join [pwd] build_clock_moves_faults]
file mkdir $dir

set failures 0
proc record {name text} {
  set file [file join $::dir $name.txt]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $file
}
proc expect_error {label file} {
  if {[catch {clock_moves_off $file} message]} {
    puts "case: $label: refused ($message)"
  } else {
    puts "case: FAIL $label: accepted ($message)"
    incr ::failures
  }
}

set good [record good "# record\nmove u_hop_n + before 283.4 estimated 304.7 routed 308.0 miss 3.3 within\nmove u_hop_w - before 289.0 estimated 267.0 routed 255.0 miss -12.0 off\n"]
set off [clock_moves_off $good]
if {$off ne [list [list u_hop_w -]]} {
  puts "case: FAIL good record: gave {$off}"
  incr failures
} else {
  puts "case: good record: one move off its estimate, u_hop_w -"
}
expect_error "a line without its miss" [record no_miss "# record\nmove u_hop_n + before 283.4 estimated 304.7 routed 308.0 within\n"]
expect_error "a verdict that is neither within nor off" [record verdict "# record\nmove u_hop_n + before 283.4 estimated 304.7 routed 308.0 miss 3.3 near\n"]
expect_error "a header and no line" [record empty "# record\n"]
expect_error "no record" [file join $dir missing.txt]

if {$failures} {
  puts "FAIL clock_moves_faults: $failures cases accepted"
  exit 1
}
puts "PASS clock_moves_faults: every bad record refused"
