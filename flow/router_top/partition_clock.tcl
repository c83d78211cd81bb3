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
# The record's earliest and latest arrival over every clock sink that flat timing counts, register file clock pins included
proc clock_tree_sinks {record} {
  set handle [open $record]
  set text [read $handle]
  close $handle
  if {![regexp -line {^sinks (\d+) min ([-0-9.]+) max ([-0-9.]+)$} $text -> count low high]} {
    error "no clock sink line in $record: the partition views predate it"
  }
  return [list $low $high]
}
# Check each partition view's clock tree against the insertion limit, and fill partition_mean and partition_sinks (the record's mean and sink ends) for each partition master
proc read_partition_clocks {} {
  global partition_names views insertion_limit_ps partition_mean partition_sinks
  set partition_sinks [dict create]
  set partition_mean [dict create]
  foreach name $partition_names {
    set delays [clock_tree_delay $views/${name}_slow.lib]
    lassign $delays earliest latest
    if {$latest >= $insertion_limit_ps} {
      error [format "%s view gives %.0f ps of clock tree, above the %.0f ps limit: it was written before the partition had a tree" \
        $name $latest $insertion_limit_ps]
    }
    set mean [clock_tree_mean $views/${name}_clock.txt]
    if {$mean < $earliest || $mean > $latest} {
      error [format "%s mean clock arrival %.1f ps lies outside its view's %.1f to %.1f ps" $name $mean $earliest $latest]
    }
    dict set partition_mean $name $mean
    lassign [clock_tree_sinks $views/${name}_clock.txt] sink_low sink_high
    if {$sink_low > $sink_high || $mean < $sink_low || $mean > $sink_high} {
      error [format "%s clock sinks %.1f to %.1f ps do not hold its mean %.1f ps" $name $sink_low $sink_high $mean]
    }
    dict set partition_sinks $name [list $sink_low $sink_high]
    puts [format "flow: %s own clock tree %.1f to %.1f ps, mean %.1f ps (slow view), clock sinks %.1f to %.1f ps (arrival record)" \
      $name $earliest $latest $mean $sink_low $sink_high]
  }
}

# The top's own clock sinks: every register clocked by clk outside the partitions, with both clock pins of each register file, as flat timing counts them
# It returns the earliest and latest arrival at the slow corner and the number of sinks.
proc top_sink_range {} {
  global partitions macro_names
  set pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $partitions [get_full_name $cell]]} {
      continue
    }
    if {[get_property $cell ref_name] in $macro_names} {
      foreach macro_pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [$macro_pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} {
          dict set pins [get_full_name $macro_pin] $macro_pin
        }
      }
    } else {
      dict set pins [get_full_name $pin] $pin
    }
  }
  set low 1e9
  set high -1e9
  dict for {name pin} $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
      error "no clock arrival at $name"
    }
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  if {![dict size $pins]} {
    error "no clock sinks of clk at the top"
  }
  return [list $low $high [dict size $pins]]
}

# The flat ends of every branch: the top's own sinks, and each partition's sinks as its pin arrival plus the ends of its own record
proc flat_branch_ranges {} {
  global partitions partition_sinks
  lassign [top_sink_range] low high
  set ranges [dict create top [list $low $high]]
  dict for {name spec} $partitions {
    set pin [get_property [get_pins $name/clk] arrival_max_rise]
    if {$pin eq "" || $pin eq "INF" || abs($pin) > 1e6} {
      error "no clock arrival at $name/clk"
    }
    lassign [dict get $partition_sinks [lindex $spec 0]] own_low own_high
    dict set ranges $name [list [expr {$pin + $own_low}] [expr {$pin + $own_high}] $pin]
  }
  return $ranges
}

# The flat skew of a set of branch ranges, with the branches that hold its ends
proc flat_extremes {ranges} {
  set low 1e9
  set high -1e9
  dict for {name range} $ranges {
    lassign $range branch_low branch_high
    if {$branch_low < $low} {
      set low $branch_low
      set early $name
    }
    if {$branch_high > $high} {
      set high $branch_high
      set late $name
    }
  }
  return [list [expr {$high - $low}] $low $high $early $late]
}

# A partition branch's head delay buffers, sorted by name so that the choice does not depend on where the cells lie in memory
proc head_delays {name} {
  global block
  return [lmap delay_name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[string match clk_${name}_head_*delay* [$inst getName]]} {$inst getName} else continue
  }]] {$block findInst $delay_name}]
}

# Add a delay buffer at the head of a partition's branch, beside the head's driver
proc add_head_delay {name master suffix} {
  global block
  set head [$block findNet clk_${name}_head]
  if {$head eq "NULL"} {
    error "no clock branch head net clk_${name}_head"
  }
  lassign [[[$head getFirstOutput] getInst] getLocation] x y
  insert_buffer -net [$head getName] -buffer_cell $master -buffer_name clk_${name}_head_${suffix}_delay \
    -net_name clk_${name}_head_${suffix}_delayed -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Take the last of a partition branch's head delay buffers out
# It goes through the resizer, so that the estimator and the incremental global route see the change. Taken out by hand in the database (destroying the cell and its output net), the change left the estimator's set of changed nets unread, and the next repair stopped on EST-0104 (development run top-route-18).
proc remove_head_delay {name} {
  global block
  set inst [lindex [head_delays $name] end]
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
  # The head net keeps its name, which the next move looks for
  set merged [$upstream getNet]
  if {[$block findNet clk_${name}_head] eq "NULL"} {
    $merged rename clk_${name}_head
  }
}

# Extracted parasitics of the branch heads after a move
# A move adds or removes a delay buffer beside the driver of a branch's head net, the long wire from the head to the branch's first repeater. That net keeps its name and the extracted RC network read from the SPEF, whose driver node is the old driver's output. The new driver is no node of the network, so the delay calculator drops the wire's delay: on rel-9's north head, 1,656 ohm and 16.5 fF, about 14 ps. That is why the second ECO round of rel-9 estimated a delay buffer at +11.8 ps that routed at +24.6 ps, and a removal at -7.0 ps that routed at -25.0 ps (probe replays move_replay and move_far on rel-9's first-round database). The wire itself stays where it was, since each delay buffer stands beside the head's driver.
# So after each move the extraction that the session read is written again with each head net's driver node renamed to its present driver, and read again for every corner. Only the head nets' networks change; a short net between the driver and a new buffer is in no network and reads as its pins alone.
proc patch_head_drivers {spef_in spef_out} {
  global block partitions
  set drivers [dict create]
  dict for {name spec} $partitions {
    set net [$block findNet clk_${name}_head]
    if {$net eq "NULL"} {
      error "no clock branch head net clk_${name}_head"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock branch head net clk_${name}_head has no driver"
    }
    dict set drivers clk_${name}_head [list "[[$driver getInst] getName]:[[$driver getMTerm] getName]" [[[$driver getInst] getMaster] getName]]
  }
  set in [open $spef_in]
  set out [open $spef_out w]
  set index [dict create]
  set section ""
  set current ""
  set old_node ""
  set patched 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section net
      set current [lindex $line 1]
      set old_node ""
    } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && [dict exists $drivers $name]} {
      dict set index $key $name
    }
    if {$section eq "net" && [dict exists $index $current]} {
      lassign [dict get $drivers [dict get $index $current]] new_node new_master
      if {[regexp {^\*I (\S+) O \*D (\S+)$} $line -> old_node old_master]} {
        set line "*I $new_node O *D $new_master"
        incr patched
      } elseif {$old_node ne ""} {
        set line [string map [list "$old_node " "$new_node " "$old_node\t" "$new_node\t"] "$line "]
        set line [string range $line 0 end-1]
      }
      if {$line eq "*END"} {
        set section ""
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$patched != [dict size $drivers]} {
    error "patch_head_drivers: $patched of [dict size $drivers] head nets patched in $spef_in"
  }
}

# Read the session's extraction again with the head nets' drivers as they now stand
proc refresh_head_parasitics {spef} {
  global corners
  set patched [file rootname $spef]_heads.spef
  patch_head_drivers $spef $patched
  foreach corner $corners {
    read_spef -corner $corner $patched
  }
}

# Align the ends of the branches
# Flat timing's skew is the latest sink of the whole hierarchy less the earliest, and every partition spreads 67 to 76 ps inside itself (rel-8), so branches whose registers' means meet one goal still set the skew by their ends: in rel-8 the east branch, the latest partition with the slower own tree at the end of the longer branch, ended at 565.2 ps and the west one began at 461.8 ps, 103.4 ps apart, with both means within 20 ps of the goal. Each move takes the branch that holds an end of the flat range: a delay buffer comes off the head of the latest branch when it has one, or one goes on the head of the earliest, whichever the last measured step says will narrow the range. Each move is predicted with the step that the branch took last, 25 ps before its first: a head delay moved the west branch 15 ps and the south one 32 ps on rel-8's routed top. A move is made only where its prediction narrows the range by at least a ps, and a move that then does not narrow it at all is undone and not tried again. An undone move is the least trusted step: on rel-8's routed top a head delay taken off again read 18 ps later than before it went on (probe run eco-align-2), since the merged net is estimated where the extraction had stood, so a move that narrows the range by less than predicted is kept. Moves stop once the range is within skew_goal_ps, and no delay carries a partition's latest sink within guard_ps of the insertion limit. The top's own branches are left to the leaf rounds.
# refresh is the script that brings parasitics up to date after a change. It returns the number of buffers added and removed.
proc balance_flat_ends {skew_goal_ps guard_ps master suffix refresh} {
  global partitions insertion_limit_ps
  set changes 0
  set steps [dict create]
  set refused [dict create]
  for {set move 1} {$move <= 16} {incr move} {
    set ranges [flat_branch_ranges]
    lassign [flat_extremes $ranges] skew low high early late
    puts [format "flow: flat ends %d: skew %.1f ps, %.1f ps at %s to %.1f ps at %s" $move $skew $low $early $high $late]
    if {$skew <= $skew_goal_ps} {
      break
    }
    set action ""
    # Predict each move with the branch's last step
    if {$late ne "top" && [llength [head_delays $late]] && ![dict exists $refused $late-]} {
      set step [expr {[dict exists $steps $late] ? [dict get $steps $late] : 25.0}]
      set trial [dict replace $ranges $late [list [expr {[lindex [dict get $ranges $late] 0] - $step}] [expr {$high - $step}]]]
      if {[lindex [flat_extremes $trial] 0] < $skew - 1.0} {
        set action [list $late -]
      }
    }
    if {$action eq "" && $early ne "top" && ![dict exists $refused $early+]} {
      set step [expr {[dict exists $steps $early] ? [dict get $steps $early] : 25.0}]
      lassign [dict get $ranges $early] early_low early_high
      set trial [dict replace $ranges $early [list [expr {$early_low + $step}] [expr {$early_high + $step}]]]
      if {[lindex [flat_extremes $trial] 0] < $skew - 1.0 && $early_high + $step <= $insertion_limit_ps - $guard_ps} {
        set action [list $early +]
      }
    }
    if {$action eq ""} {
      puts "flow: flat ends: no move narrows the range"
      break
    }
    lassign $action name sign
    set before [lindex [dict get $ranges $name] 2]
    if {$sign eq "+"} {
      add_head_delay $name $master ${suffix}$move
    } else {
      remove_head_delay $name
    }
    eval $refresh
    set after [get_property [get_pins $name/clk] arrival_max_rise]
    dict set steps $name [expr {max(abs($after - $before), 5.0)}]
    set measured [lindex [flat_extremes [flat_branch_ranges]] 0]
    if {$measured >= $skew} {
      # Undo the move
      if {$sign eq "+"} {
        remove_head_delay $name
      } else {
        add_head_delay $name $master ${suffix}${move}_back
      }
      eval $refresh
      dict set refused $name$sign 1
      puts [format "flow: flat ends: %s %s a delay buffer undone, skew %.1f ps against %.1f ps" $name \
        [expr {$sign eq "+" ? "adding" : "removing"}] $measured $skew]
      continue
    }
    incr changes
    lappend ::clock_moves [list $name $sign $before $after]
    puts [format "flow: flat ends: %s %s, pin %.1f to %.1f ps, skew %.1f to %.1f ps" $name \
      [expr {$sign eq "+" ? "a delay buffer added" : "a delay buffer removed"}] $before $after $skew $measured]
  }
  return $changes
}

# Clock branch moves of this session, each {branch sign pin_before pin_estimated}, in the order made
set ::clock_moves {}

# Measure a round's branch moves on its routed, extracted wires
# Called once the round's extraction is read. A branch moved more than once is judged by its last estimate, against its pin before the first move. A move lands off its estimate when the routed pin lies more than tolerance_ps from it. The record goes to file, one line a branch, and the number of branches off their estimates is returned.
proc measure_clock_moves {moves tolerance_ps file stage} {
  set first [dict create]
  set last [dict create]
  foreach move $moves {
    lassign $move name sign before estimated
    if {![dict exists $first $name]} {
      dict set first $name $before
    }
    dict set last $name [list $sign $estimated]
  }
  set handle [open $file w]
  puts $handle "# Generated by flow/router_top/partition_clock.tcl (measure_clock_moves) from the extraction of the $stage round: each partition clock branch that the round moved, with its pin arrival before the move, as estimated in the round and as routed, at SS in ps, and whether the routed pin lies within $tolerance_ps ps of the estimate"
  set off 0
  dict for {name pair} $last {
    lassign $pair sign estimated
    set routed [get_property [get_pins $name/clk] arrival_max_rise]
    if {$routed eq "" || $routed eq "INF" || abs($routed) > 1e6} {
      error "no clock arrival at $name/clk"
    }
    set miss [expr {$routed - $estimated}]
    set verdict [expr {abs($miss) <= $tolerance_ps ? "within" : "off"}]
    if {$verdict eq "off"} {
      incr off
    }
    set line [format "move %s %s before %.1f estimated %.1f routed %.1f miss %.1f %s" $name $sign [dict get $first $name] $estimated $routed $miss $verdict]
    puts $handle $line
    puts "flow: clock $line"
  }
  if {![dict size $last]} {
    puts $handle "none"
    puts "flow: clock moves: the $stage round moved no branch"
  }
  close $handle
  return $off
}

# The moves of an earlier round's record that landed off their estimates, each {branch sign}
proc clock_moves_off {file} {
  if {![file exists $file]} {
    error "no clock move record $file"
  }
  set handle [open $file]
  set off {}
  set lines 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    incr lines
    if {$line eq "none"} {
      continue
    }
    if {![regexp {^move (\S+) ([-+]) before \S+ estimated \S+ routed \S+ miss \S+ (within|off)$} $line -> name sign verdict]} {
      error "clock move record $file: unparsed line: $line"
    }
    if {$verdict eq "off"} {
      lappend off [list $name $sign]
    }
  }
  close $handle
  if {$lines == 0} {
    error "clock move record $file holds no line"
  }
  return $off
}

# Trim each partition's branch with the size of the buffer at its pin
# A delay buffer moves a branch by 20 to 25 ps at SS, finer than the branches can be placed: the two hop_port_ew branches, 102 and 133 um long, reached their pins 10 ps apart at the tree stage and 29 ps apart routed (rel-4). The buffer at a partition's pin drives only that pin and a micron of wire, and its size moves the pin's arrival a few ps a step. BUFx12f is the fastest size at every partition, so a trim can only delay. Each branch takes the size that brings the middle of its sinks' ends nearest the latest branch's middle, keeping the pin's slew at SS within slew_limit_ps: through release 1.5 the trim aimed each partition's mean at the target, and in rel-8 the east branch, 10 ps late undelayed, stayed there while the west one was trimmed to the target, so the two ends of the same 77 ps spread lay 11 ps apart (88.0 ps of flat estimate at the tree stage). Placement parasitics are estimated again after each swap. The tree stage alone calls it: in the timing ECO, on extracted parasitics, the same trial of sizes left the estimator inconsistent and repair_timing stopped on EST-0104 (development run top-route-17).
# It returns the number of buffers whose size changed.
proc trim_partition_branches {masters slew_limit_ps} {
  global block partitions partition_sinks
  set db [ord::get_db]
  set changed 0
  # The middle of each branch's sinks at its present size, and the latest of them
  set middles [dict create]
  dict for {name spec} $partitions {
    lassign [dict get $partition_sinks [lindex $spec 0]] own_low own_high
    set pin [get_property [get_pins $name/clk] arrival_max_rise]
    if {$pin eq "" || $pin eq "INF" || abs($pin) > 1e6} {
      error "no clock arrival at $name/clk"
    }
    dict set middles $name [expr {$pin + ($own_low + $own_high) / 2.0}]
  }
  set goal [lindex [lsort -real [dict values $middles]] end]
  puts [format "flow: trim: the latest branch's sinks centre on %.1f ps" $goal]
  dict for {name spec} $partitions {
    lassign [dict get $partition_sinks [lindex $spec 0]] own_low own_high
    set own_middle [expr {($own_low + $own_high) / 2.0}]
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
      set error [expr {abs($arrival + $own_middle - $goal)}]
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
    puts [format "flow: trim %s: pin buffer %s (was %s), sinks' middle %.1f ps against %.1f ps; sizes (pin arrival/slew): %s" \
      $name $best $original [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $own_middle}] $goal [join $report ", "]]
  }
  return $changed
}
