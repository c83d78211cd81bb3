# Placements that the top's placement check must refuse
# Run from the repository with the top's placed database: DESIGN=router_top ODB=build/router_top/place.odb openroad -exit -no_init tests/cases/check_placement_regions.tcl
# The database as placed must pass (flow/router_top/fence.tcl, check_placement). A clamp swapped with a fenced cell, and a clamp moved onto another clamp, must each end in an error.

source [file join [file dirname [info script]] ../../flow/lib/load.tcl]
read_db $::env(ODB)
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
source $root/flow/router_top/fence.tcl

set failures 0
proc expect {label want} {
  set failed [catch {check_placement -verbose} message]
  if {$failed == $want} {
    puts "case: $label: [expr {$failed ? "refused ($message)" : "accepted"}]"
  } else {
    puts "case: FAIL $label: [expr {$failed ? "refused ($message)" : "accepted"}]"
    incr ::failures
  }
}

# Two clamps of the band, sorted by name
set clamps {}
foreach inst [[[$block findRegion clamp_band] getGroups] getInsts] {
  lappend clamps [list [$inst getName] $inst]
}
set clamps [lsort -index 0 $clamps]
if {[llength $clamps] < 2} {
  puts "FAIL check_placement_regions: fewer than two clamps in the band"
  exit 1
}
set first [lindex $clamps 0 1]
set second [lindex $clamps 1 1]
set home [$first getLocation]

expect "as placed" 0

# The first clamp swapped with a fenced cell of its width
# Each takes the other's place and orientation, so both stay on legal rows and sites and only the region check can refuse them.
set partner NULL
foreach inst [[[$block findRegion $region_name] getGroups] getInsts] {
  if {[[$inst getMaster] getWidth] == [[$first getMaster] getWidth] && ![[$inst getMaster] isBlock]} {
    set partner $inst
    break
  }
}
if {$partner eq "NULL"} {
  puts "FAIL check_placement_regions: no fenced cell as wide as [$first getName]"
  exit 1
}
set first_orient [$first getOrient]
set partner_home [$partner getLocation]
set partner_orient [$partner getOrient]
$first setLocationOrient $partner_orient
$first setLocation {*}$partner_home
$partner setLocationOrient $first_orient
$partner setLocation {*}$home
expect "clamp swapped into the fence" 1
$partner setLocationOrient $partner_orient
$partner setLocation {*}$partner_home
$first setLocationOrient $first_orient

# The first clamp back home, the second on top of it
$first setLocation {*}$home
$second setLocation {*}$home
expect "clamp on a clamp" 1

if {$failures} {
  puts "FAIL check_placement_regions: $failures cases judged wrongly"
  exit 1
}
puts "PASS check_placement_regions: the placement passed and both bad placements were refused"
