# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
open_stage scan
set block [ord::get_db_block]
set_parasitics
read_constraints
set_dont_use $dont_use

# Split each clock gate over groups of its flops
# A gate drives its flops directly, without a tree of its own, so each copy gets at most 16 flops within 20 um of wire and the stronger ICGx4.
# A subtree below each gate made the tree builder delay every ungated flop by the same depth, which raised the insertion delay to 264 and 304 ps.
proc split_group {members size span} {
  set spread_x [expr {[lindex [lsort -integer -index 1 $members] end 1] - [lindex [lsort -integer -index 1 $members] 0 1]}]
  set spread_y [expr {[lindex [lsort -integer -index 2 $members] end 2] - [lindex [lsort -integer -index 2 $members] 0 2]}]
  if {[llength $members] == 1 || ([llength $members] <= $size && $spread_x + $spread_y <= $span)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $members]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [split_group [lrange $sorted 0 [expr {$middle - 1}]] $size $span] \
    [split_group [lrange $sorted $middle end] $size $span]]
}

# Move a group of sink pins to a new driver placed at their centre
proc drive_group {driver_master input_pin output_pin input_net name members} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block $driver_master $name]
  [$driver findITerm $input_pin] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$driver findITerm $output_pin] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $driver setPlacementStatus PLACED
  return $driver
}

set group_size 16
set group_span [ord::microns_to_dbu 20.0]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    lappend members [list $iterm $x $y]
  }
  set groups [split_group $members $group_size $group_span]

  # Move the gate itself to the centre of the group that it keeps
  # Left where the placer put it, a gate drove its group over up to 80 ps of wire with 240 ps of slew in run hpr-2.
  set sum_x 0
  set sum_y 0
  foreach member [lindex $groups 0] {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [drive_group $gate_master CLK GCLK [[$gate findITerm CLK] getNet] "[$gate getName]_copy$index" [lindex $groups $index]]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [[$copy findITerm GCLK] getNet] rename "[$gated_net getName]_copy$index"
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

# Build the register tree
# Only the clock port's net gets a tree, so the gates stay at the leaves and drive their own flops.
# BUFx12f drives the trunk across the 150 um of the partition, with clock wires estimated on M5, and BUFx8 and BUFx4 drive the leaf clusters.
# The tree takes no non-default rule, because repair after the tree stops on such nets (ODB-0445).
clock_tree_synthesis \
  -clk_nets [$clock_net getName] \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Bring stray tree buffers back to their loads
# The tree builder can leave a buffer on the far side of the register files from the loads that it drives. In hop_port_ns at commit 65e3847 two of the eight third-level buffers stood at x = 43 um, east of the files, with their 17 and 21 loads west of them up to 38 um away: those leaves' inputs read 210 ps of slew, and the partition's flops spread over 121 ps at this stage and 115 ps when routed (the top's flat skew limit is 100 ps). Each buffer more than 25 um from the centre of its loads' box moves there, and legalization below places it. The branching buffers of a balanced tree stand up to 22 um from that centre (hop_port_ew at the same commit), and stay. On that hop_port_ns tree the move took three buffers and the spread from 121.0 to 76.3 ps, with the placement's estimated wires.
set stray_distance [ord::microns_to_dbu 25.0]
set strays 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lassign [$output getAvgXY] -> pin_x pin_y
  set distance [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
  if {$distance <= $stray_distance} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $centre_x - $pin_x}] [expr {$y + $centre_y - $pin_y}]
  $inst setPlacementStatus PLACED
  puts [format "flow: tree buffer %s moved %.1f um to the centre of its %d loads" \
    [$inst getName] [ord::dbu_to_microns $distance] [llength $xs]]
  incr strays
}
puts "flow: $strays tree buffers moved to their loads"

# Match the ungated flops to the gated ones
# A gated flop is clocked one gate delay after its leaf. A BUFx8 between each leaf and its ungated flops gives them the same stage.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  lappend leaf_nets $net
}
set flop_buffers 0
foreach net $leaf_nets {
  set members {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match SDFH* $master] || [string match DFF* $master])} {
      lassign [$iterm getAvgXY] -> x y
      lappend members [list $iterm $x $y]
    }
  }
  if {![llength $members]} {
    continue
  }
  drive_group $leaf_master A Y $net "[[[$net getFirstOutput] getInst] getName]_flops" $members
  incr flop_buffers
}
puts "flow: [llength $leaf_nets] leaf nets, $flop_buffers flop stage buffers"

# Give each register file a BUFx8 of its own, at the depth that brings its clock pin nearest the flops' mean arrival
# The BUFx8 stands at the file's clock pin and hangs from the nearest leaf, which puts the pin at the flops' depth: a leaf and one more stage, as the ungated flops behind their BUFx8 and the gated ones behind their clock gate. A file far from every leaf then comes later than the flops over the leaf's long wire, and its BUFx8 hangs one stage higher, from the leaf's own input net, where that brings the pin nearer the mean: in a development tree stage on rel-8's scan database, every file at the flops' depth put one file 17 to 20 ps after the partition's latest flop.
# Until release 1.5 every file hung one stage above the leaf, so that the earlier clock met part of the 50 ps of hold on the file's inputs. On rel-8's routed partitions that lead was 14 to 26 ps at FF and 40 to 45 ps at SS, and it made three of each partition's four files its earliest clock sinks, 11.8 ps (hop_port_ns) and 15.7 ps (hop_port_ew) before the earliest flop, on a flat skew limit of 100 ps that the partitions' own spread of 67 and 77 ps already took most of. Without it the hold that it met falls to the HB delay cells of hold repair: with each file clocked at its flops' mean arrival, 5 of rel-8's 630 file inputs would miss hold at FF before repair and 83 would have less than 10 ps (development probe on rel-8's eco3 extraction). The read paths from the files had 483 to 583 ps of setup to spare at SS, and the write paths into hop_port_ew's replay buffer, at 7.0 ps, gain the lead back.
# The constraints are read with the tree built first, so that the arrivals are propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set flop_times {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time ne "INF" && abs($time) < 1e6} {
    lappend flop_times $time
  }
}
if {![llength $flop_times]} {
  error "no flop reaches its clock before the register files join the tree"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best {}
  set best_distance -1
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set buffer [drive_group $leaf_master A Y $best "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock" [list [list $iterm $pin_x $pin_y]]]
  estimate_parasitics -placement
  set at_leaf [get_property [get_pins $pin_name] arrival_max_rise]
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  estimate_parasitics -placement
  set at_parent [get_property [get_pins $pin_name] arrival_max_rise]
  foreach time [list $at_leaf $at_parent] {
    if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
      error "no clock arrival at $pin_name"
    }
  }
  set depth "one stage above the leaf"
  if {abs($at_leaf - $flop_mean) <= abs($at_parent - $flop_mean)} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set depth "on the leaf"
  }
  puts [format "flow: %s on a buffer %s %s %.1f um away: clock %.1f ps on the leaf, %.1f ps above it, against the flops' mean %.1f ps" \
    $pin_name $depth [$best getName] [ord::dbu_to_microns $best_distance] $at_leaf $at_parent $flop_mean]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built and the register files on it
# Port budgets then count from the mean register arrival, which the SDC reads from the propagated tree.
read_constraints
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup -corner slow
report_clock_min_period

# Repair setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Recover area on paths with slack to spare
# Placement and setup repair size every cell for the estimated wires, and many paths end with slack left. Down-sizing them with the setup margin kept took 73 um2 (1.8%) off hop_port_ns at this point on the release run's (rel-2) database, where the partition ended at 55.1% utilization against 54%. It runs before hold repair, so that the slower cells also need fewer hold buffers.
repair_timing -recover_power 100 -setup_margin $setup_margin_ps -skip_buffer_removal
detailed_placement

# Repair hold at the fast corner
# Both corners are loaded, so hold buffers never break setup at the slow corner.
# The margin of 10 ps covers the change from estimated to extracted parasitics and the 4 to 6 ps by which hold reads worse in flat timing at the top.
# The kit's HB delay cells are freed for this step, since they give the most delay for their area.
set hold_margin_ps 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
mirror_cells
check_placement -verbose

# Connect supplies of new cells
global_connect

# Report
estimate_parasitics -placement
set report_stage cts
source $root/flow/lib/report.tcl
save_stage cts
