# Partition clock trees at the top
# Sourced by the tree stage (cts.tcl) and the timing ECO (eco.tcl).

# Read each partition's own insertion delay from its slow view
# The clk pin's clock tree path gives the earliest and latest arrival at the partition's registers, as the mean of rise and fall.
# A view written before the partition had its tree gives the delay of the bare clock net, far above the whole limit, and stops the stage.
set insertion_limit_ps 595.0
proc clock_tree_delay {lib} {
  set handle [open $lib]
  set in_clk 0
  set kind ""
  set values [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      set in_clk [expr {$pin eq "clk"}]
      set kind ""
    } elseif {$in_clk && [regexp {timing_type : (\w+)} $line -> type]} {
      set kind [lindex [regexp -inline {^(min|max)_clock_tree_path$} $type] 1]
    } elseif {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict lappend values $kind $value
    }
  }
  close $handle
  set delays {}
  foreach kind {min max} {
    if {![dict exists $values $kind] || [llength [dict get $values $kind]] != 2} {
      error "no $kind clock tree path on clk in $lib"
    }
    lassign [dict get $values $kind] rise fall
    lappend delays [expr {($rise + $fall) / 2.0}]
  }
  return $delays
}
# The mean arrival at the partition's registers comes from the record written with its views, since the timing model gives only the ends.
proc clock_tree_mean {record} {
  return [lindex [clock_tree_record $record] 0]
}
# The record's mean, earliest and latest register arrival
proc clock_tree_record {record} {
  if {![file exists $record]} {
    error "no clock arrival record $record: the partition views predate it"
  }
  set handle [open $record]
  set text [read $handle]
  close $handle
  if {![regexp -line {^registers (\d+) mean ([-0-9.]+) min ([-0-9.]+) max ([-0-9.]+)$} $text -> count mean low high]} {
    error "no mean clock arrival in $record"
  }
  return [list $mean $low $high]
}
# Fill partition_delay (earliest and latest from the view), partition_mean and partition_latest (from the arrival record) for each partition master
proc read_partition_clocks {} {
  global partition_names views insertion_limit_ps partition_delay partition_mean partition_latest
  set partition_latest [dict create]
  set partition_delay [dict create]
  set partition_mean [dict create]
  foreach name $partition_names {
    set delays [clock_tree_delay $views/${name}_slow.lib]
    lassign $delays earliest latest
    if {$latest >= $insertion_limit_ps} {
      error [format "%s view gives %.0f ps of clock tree, above the %.0f ps limit: it was written before the partition had a tree" \
        $name $latest $insertion_limit_ps]
    }
    dict set partition_delay $name $delays
    set mean [clock_tree_mean $views/${name}_clock.txt]
    if {$mean < $earliest || $mean > $latest} {
      error [format "%s mean clock arrival %.1f ps lies outside its view's %.1f to %.1f ps" $name $mean $earliest $latest]
    }
    dict set partition_mean $name $mean
    dict set partition_latest $name [lindex [clock_tree_record $views/${name}_clock.txt] 2]
    puts [format "flow: %s own clock tree %.1f to %.1f ps, mean %.1f ps (slow view)" $name $earliest $latest $mean]
  }
}

# Balance the partitions' clock branches on the routed wires
# The tree stage balanced each branch on estimated wires, and the routed branches can come tens of ps later or earlier (rel-3: u_hop_e and u_hop_n about 48 ps after u_hop_s and u_hop_w). Each partition's mean register arrival, its pin arrival plus its own mean, is brought towards the goal a buffer at a time: a branch that is late by more than half a step loses one of the head's delay buffers, while any are left, and one that is early by more than early_ps gets a delay buffer at its head. Delay is added only for skew, because a later partition clock delays its outputs, and the allocator's paths from them set the top's setup: one buffer added to u_hop_w on rel-3's first round took sign-off's setup from u_hop_w/sw_restart to -28.2 ps. No delay is added that would carry the partition's latest register within guard_ps of the insertion limit.
# It returns the number of buffers added and removed.
proc balance_partition_branches {goal early_ps guard_ps master} {
  global block partitions partition_mean partition_latest insertion_limit_ps
  set changes 0
  dict for {name spec} $partitions {
    set part [lindex $spec 0]
    set own_mean [dict get $partition_mean $part]
    set own_latest [dict get $partition_latest $part]
    set step 25.0
    for {set round 1} {$round <= 4} {incr round} {
      set pin [get_property [get_pins $name/clk] arrival_max_rise]
      if {$pin eq "" || $pin eq "INF" || abs($pin) > 1e6} {
        error "no clock arrival at $name/clk"
      }
      set mean [expr {$pin + $own_mean}]
      set latest [expr {$pin + $own_latest}]
      # Sorted by name, so that the choice of buffer to take off does not depend on where the cells lie in memory
      set delays [lmap delay_name [lsort -dictionary [lmap inst [$block getInsts] {
        if {[string match clk_${name}_head_*delay* [$inst getName]]} {$inst getName} else continue
      }]] {$block findInst $delay_name}]
      if {$goal - $mean > max($early_ps, $step / 2.0) && $latest + $step <= $insertion_limit_ps - $guard_ps} {
        set head [$block findNet clk_${name}_head]
        if {$head eq "NULL"} {
          error "no clock branch head net clk_${name}_head"
        }
        set driver [[$head getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        insert_buffer -net [$head getName] -buffer_cell $master -buffer_name clk_${name}_head_eco_delay \
          -net_name clk_${name}_head_eco_delayed -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set action "a delay buffer added"
      } elseif {$mean - $goal > $step / 2.0 && [llength $delays]} {
        # Take the delay buffer out through the resizer, so that the estimator and the incremental global route see the change
        # Taken out by hand in the database (destroying the cell and its output net), the change left the estimator's set of changed nets unread, and the next repair stopped on EST-0104 (development run top-route-18).
        set inst [lindex $delays end]
        set input [[$inst findITerm A] getNet]
        set upstream [$input getFirstOutput]
        if {$upstream eq "NULL"} {
          error "delay buffer [$inst getName] has no driver on its input net [$input getName]"
        }
        set inst_name [$inst getName]
        remove_buffers [get_cells $inst_name]
        if {[$block findInst $inst_name] ne "NULL"} {
          error "remove_buffers left the delay buffer $inst_name in place"
        }
        # The head net keeps its name, which the next round looks for
        set merged [$upstream getNet]
        if {[$block findNet clk_${name}_head] eq "NULL"} {
          $merged rename clk_${name}_head
        }
        set action "a delay buffer removed"
      } else {
        puts [format "flow: branch %s: pin %.1f ps, registers' mean %.1f ps and latest %.1f ps against a goal of %.1f ps, %d head delay buffers" \
          $name $pin $mean $latest $goal [llength $delays]]
        break
      }
      incr changes
      set after [get_property [get_pins $name/clk] arrival_max_rise]
      puts [format "flow: branch %s: %s, pin %.1f to %.1f ps" $name $action $pin $after]
      set step [expr {max(abs($after - $pin), 5.0)}]
    }
  }
  return $changes
}

# Trim each partition's branch with the size of the buffer at its pin
# A delay buffer moves a branch by 20 to 25 ps at SS, finer than the branches can be placed: the two hop_port_ew branches, 102 and 133 um long, reached their pins 10 ps apart at the tree stage and 29 ps apart routed (rel-4), so one of them stayed a part of a step early, or late with no delay left to take off, and flat skew read 102.0 ps against 100. The buffer at a partition's pin drives only that pin and a micron of wire, and its size moves the pin's arrival a few ps a step. Each branch takes the size from masters that brings its registers' mean nearest the goal, keeping the pin's slew at SS within slew_limit_ps. Placement parasitics are estimated again after each swap. The tree stage alone calls it: in the timing ECO, on extracted parasitics, the same trial of sizes left the estimator inconsistent and repair_timing stopped on EST-0104 (development run top-route-17), and it would delay early partitions towards the top's mean, which costs setup on their outputs into the allocator.
# It returns the number of buffers whose size changed.
proc trim_partition_branches {goal masters slew_limit_ps} {
  global block partitions partition_mean
  set db [ord::get_db]
  set changed 0
  dict for {name spec} $partitions {
    set own_mean [dict get $partition_mean [lindex $spec 0]]
    set buffer [$block findInst clk_${name}_pin_buffer]
    if {$buffer eq "NULL"} {
      error "no buffer clk_${name}_pin_buffer at $name/clk"
    }
    set original [[$buffer getMaster] getName]
    set best $original
    set best_error -1
    set report {}
    foreach master [concat [list $original] $masters] {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "no master $master for the partition pin buffers"
      }
      $buffer swapMaster $cell
      estimate_parasitics -placement
      set pin [get_pins $name/clk]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
        error "no clock arrival at $name/clk"
      }
      set error [expr {abs($arrival + $own_mean - $goal)}]
      lappend report [format "%s %.1f/%.1f" [regsub {_ASAP7_75t_R$} $master ""] $arrival $slew]
      if {$slew <= $slew_limit_ps && ($best_error < 0 || $error < $best_error - 0.05)} {
        set best $master
        set best_error $error
      }
    }
    if {$best_error < 0} {
      error "no pin buffer size keeps $name/clk within $slew_limit_ps ps of slew"
    }
    $buffer swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    if {$best ne $original} {
      incr changed
    }
    puts [format "flow: trim %s: pin buffer %s (was %s), registers' mean %.1f ps against %.1f ps; sizes (pin arrival/slew): %s" \
      $name $best $original [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $own_mean}] $goal [join $report ", "]]
  }
  return $changed
}
