# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
open_stage scan
set block [ord::get_db_block]
set_parasitics
read_constraints
set_dont_use $dont_use

# Split each clock gate over groups of its flops
# A gate is clocked ahead of its flops by its own delay and its subtree, and the enable paths from the switch-side ports lose that time.
# A copy of the gate at the centre of each group of at most 40 of its flops takes one level off the subtree.
proc split_group {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set spread_x [expr {[lindex [lsort -integer -index 1 $members] end 1] - [lindex [lsort -integer -index 1 $members] 0 1]}]
  set spread_y [expr {[lindex [lsort -integer -index 2 $members] end 2] - [lindex [lsort -integer -index 2 $members] 0 2]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $members]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [split_group [lrange $sorted 0 [expr {$middle - 1}]] $size] \
    [split_group [lrange $sorted $middle end] $size]]
}
set group_size 40
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    lappend members [list $iterm $x $y]
  }
  set groups [split_group $members $group_size]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach member [lindex $groups $index] {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups $index]]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "flow: $gate_copies clock gate copies added"
global_connect
detailed_placement

# Take the register files off the clock
# The tree builder would give them a macro tree of their own, clocked well before the flops. They join the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "flow: [llength $macro_clocks] register file clock pins held off the tree"

# Build the tree
# BUFx12f drives the trunk across the 150 um of the partition, with clock wires estimated on M5, and BUFx8 and BUFx4 drive the leaf clusters.
# The tree takes no non-default rule, because repair after the tree stops on such nets (ODB-0445).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Hang each register file on the nearest leaf of the register tree
# A leaf is a tree net that reaches scan flops directly. It must reach the clock pin through buffers alone, because a leaf below a clock gate would gate the macro too.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set reaches_flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set reaches_flops 1
      break
    }
  }
  if {!$reaches_flops} {
    continue
  }
  set upstream $net
  set ungated 1
  while {$upstream ne $clock_net} {
    set source [$upstream getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      set ungated 0
      break
    }
    set upstream [[[$source getInst] findITerm A] getNet]
  }
  if {$ungated} {
    lappend leaves [list $net [$driver getInst]]
  }
}
puts "flow: [llength $leaves] leaf nets in the register tree"
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built
# Port budgets then count from the mean register arrival, which the SDC reads from the propagated tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup -corner slow
report_clock_min_period

# Repair setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement

# Repair hold at the fast corner
# Both corners are loaded, so hold buffers never break setup at the slow corner.
# The margin of 10 ps covers the change from estimated to extracted parasitics and the 4 to 6 ps by which hold reads worse in flat timing at the top.
set hold_margin_ps 10
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect

# Report
estimate_parasitics -placement
set report_stage cts
source $root/flow/lib/report.tcl
save_stage cts
