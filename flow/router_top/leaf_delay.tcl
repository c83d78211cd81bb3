# Delay buffers on early clock leaves

# Delay the early clock pins of the top's own trees
# The tree builder balances no gated branch against the ungated ones, so the region's registers spread over 109 ps and the local port's input registers reached their clock 90 ps before the mean (run top-route-2). Every round, the pins of a leaf that reach their clock more than leaf_tolerance_ps before the target get delay: one buffer in front of the leaf's driver when every pin of the leaf is early, else one in front of each group of early pins. A leaf that also holds a late register, such as one placed by its pin at the die edge, then keeps that register where it is (a tree run of top-cts-7 delayed whole leaves by their mean and pushed such registers from 570 to 618 ps).
# Such groups hold at most 12 pins within 15 um, and each buffer stands at its group's centre. One BUFx4 across the 29 early pins of a wide leaf gave them 90.9 ps of clock slew against 60 (top-route-6).
set leaf_master BUFx4_ASAP7_75t_R
set lag_group_size 12
set lag_group_span [ord::microns_to_dbu 15.0]
set tree_heads {clk_trunk_root clk_trunk_mouth clk_regs clk_control clk_region u_region_clock_gate.u_cell}
proc split_pins {members size span} {
  set by_x [lsort -integer -index 1 $members]
  set by_y [lsort -integer -index 2 $members]
  set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  if {[llength $members] == 1 || ([llength $members] <= $size && $spread_x + $spread_y <= $span)} {
    return [list $members]
  }
  set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [split_pins [lrange $sorted 0 [expr {$middle - 1}]] $size $span] \
    [split_pins [lrange $sorted $middle end] $size $span]]
}
proc delay_leaves {group goal} {
  global block groups leaf_master leaf_tolerance_ps tree_heads lag_group_size lag_group_span
  set leaves [dict create]
  foreach pin [dict get $groups $group] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    dict lappend leaves [$net getName] $pin
  }
  set added 0
  dict for {name pins} $leaves {
    if {[dict exists $::leaf_skip $name]} {
      continue
    }
    set early {}
    foreach pin $pins {
      set time [get_property [get_pins $pin] arrival_max_rise]
      if {$time eq "" || $time eq "INF" || abs($time) > 1e6 || $goal - $time <= $leaf_tolerance_ps} {
        continue
      }
      set split [string last / $pin]
      lassign [[$block findInst [string range $pin 0 [expr {$split - 1}]]] getLocation] x y
      lappend early [list $pin $x $y]
    }
    if {![llength $early]} {
      continue
    }
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set whole [expr {[llength $early] == [llength [$net getITerms]] - 1}]
    if {$whole && [lsearch -exact $tree_heads [$driver getName]] < 0 && ![string match *_delay* [$driver getName]]} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell $leaf_master -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_lag -net_name ${name}_lagged
      # insert_buffer appends a number to the name, so the buffer is found from a load that it now drives
      lappend ::leaf_buffers [[[[$input getNet] getFirstOutput] getInst] getName] $name
      incr added
      continue
    }
    foreach members [split_pins $early $lag_group_size $lag_group_span] {
      set load_pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member pin x y
        lappend load_pins [get_pins $pin]
        incr sum_x $x
        incr sum_y $y
      }
      set pin [lindex $members 0 0]
      set split [string last / $pin]
      set first_load [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      insert_buffer -buffer_cell $leaf_master -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_lag -net_name ${name}_lagged
      lappend ::leaf_buffers [[[[$first_load getNet] getFirstOutput] getInst] getName] $name
      incr added
    }
  }
  return $added
}

# Take back delay that made a register late
# A buffer that drives early pins spread over a wide leaf can add far more than the lag (119 ps for one in run top-cts-7). Each pin that then passes the target by more than clock_late_ps goes back to the leaf, a buffer left with no pins is removed, and the leaf gets no more delay.
proc undo_late_leaves {goal} {
  global block clock_late_ps leaf_skip
  set removed 0
  foreach {buffer_name net_name} $::leaf_buffers {
    set inst [$block findInst $buffer_name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set late {}
    set kept 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set time [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {$time ne "" && $time ne "INF" && abs($time) < 1e6 && $time > $goal + $clock_late_ps} {
        lappend late $iterm
      } else {
        incr kept
      }
    }
    if {![llength $late]} {
      continue
    }
    foreach iterm $late {
      $iterm disconnect
      $iterm connect $input
    }
    if {$kept == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    dict set leaf_skip $net_name 1
    incr removed [llength $late]
  }
  set ::leaf_buffers {}
  return $removed
}

# Clock pins of the registers on port paths
# These are the registers that sign-off holds near the mean clock arrival: the endpoints of paths from data inputs and the startpoints of paths to outputs. Partition pins are left out, as sign-off leaves out hardened blocks.
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_name $port]]] == 0} {
      lappend inputs $port
    }
  }
  # Keep only the pins of the path ends, since any later timing query frees the ends
  set pins {}
  foreach search [list \
    [list -from $inputs -endpoint_path_count 1] \
    [list -to [all_outputs] -endpoint_path_count 1000 -unique_paths_to_endpoint]] {
    foreach path_end [find_timing_paths {*}$search -path_delay max -group_path_count 100000] {
      lappend pins [get_property $path_end startpoint] [get_property $path_end endpoint]
    }
  }
  set found [dict create]
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    if {[lsearch -exact [get_name [get_property $clock_pin clocks]] $clock] >= 0} {
      dict set found "[$inst getName]/CLK" 1
    }
  }
  return [dict keys $found]
}

# Mean clock arrival of every register of a clock at the slow corner
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    error "no timed register of $clock"
  }
  return [list [expr {$sum / $count}] $count]
}

# Useful skew at the registers that capture late paths
# The top's worst setup paths run from the partitions' credit flags through about 16 gates of the allocator into its ready flags and credit counters (rel-9 sign-off: +0.3 ps at SS after 35 final Vt swaps). Those registers reached their clock near the tree's target, 25 to 50 ps before the top's latest register, and in rel-9's final database the paths that they launch had 31 to 98 ps to spare. Each register whose setup slack in the mode in force lies under slack_goal_ps gets a later clock: its leaf's pins that qualify, in groups of at most lag_group_size within lag_group_span, get one buffer at their centre. A group is chosen only if every register in it, taken step_ps later, still has q_margin_ps on the paths that it launches to registers outside the chosen set and hold_margin_ps of hold at its data pin, and reaches its clock no later than latest_ps. The allocator's ready flags also launch into one another (rel-9: u_alloc.g_input[4].u_input.ready[1] into g_input[3]'s ready[3], 74.8 ps), and such a path keeps its slack when both ends take the step. Registers in excluded (a dict of clock pin names), the port registers that sign-off holds near the mean, are left alone. Flat timing counts these registers like any other sink, so latest_ps is the top's own latest sink and the flat range does not move.
# Every group is judged before any buffer goes in, and none is taken out again: taking a clock buffer out and timing again crashed OpenSTA (Search::deleteTagGroup, development run top-eco-skew-2). Each group's measured delay and slacks are reported after the insertion.
# The buffers are named clk_skew*, and a leaf that such a buffer drives gets no second one. It returns the chosen groups as a list of {buffer pins}.
proc skew_capture_registers {slack_goal_ps step_ps q_margin_ps hold_margin_ps latest_ps excluded} {
  global block leaf_master lag_group_size lag_group_span fence_group
  # Endpoint pins first: any later timing query frees the path ends
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_goal_ps] {
    lappend ends [get_property $end endpoint]
  }
  set places [dict create]
  set figures [dict create]
  set sta_names [dict create]
  foreach end $ends {
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$end instance]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] || [$inst getGroup] eq $fence_group || [string match u_ctrl.* [$inst getName]]} {
      continue
    }
    set register [$inst getName]
    if {[dict exists $excluded "$register/CLK"]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [string match clk_skew* [[[$leaf getFirstOutput] getInst] getName]]} {
      continue
    }
    dict set figures $register [list \
      [get_property [get_pins $register/D] slack_max] \
      [get_property [get_pins $register/D] slack_min] [get_property [get_pins $register/CLK] arrival_max_rise]]
    lassign [$inst getLocation] x y
    dict set places $register [list [$leaf getName] $x $y]
    # Timing reports name instances without the database's escapes
    dict set sta_names $register [get_full_name [$end instance]]
  }
  # The setup that each candidate's launched paths keep, counting only paths to registers that are not candidates too: a path between two registers that both take the step keeps its slack. A candidate refused below leaves the set, and the others are judged again.
  set candidates [dict keys $figures]
  set refused 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set members [dict create]
    foreach register $candidates {
      dict set members [dict get $sta_names $register] 1
    }
    set launch [dict create]
    foreach register $candidates {
      set worst 1e9
      set ends_q {}
      foreach end [find_timing_paths -from [get_pins $register/CLK] -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1] {
        lappend ends_q [list [get_full_name [get_property $end endpoint]] [expr {[$end slack] * 1e12}]]
      }
      foreach pair $ends_q {
        lassign $pair end_name slack
        set end_register [regsub {/[^/]*$} $end_name ""]
        if {![dict exists $members $end_register] && $slack < $worst} {
          set worst $slack
        }
      }
      dict set launch $register $worst
    }
    set leaves [dict create]
    foreach register $candidates {
      lassign [dict get $places $register] leaf x y
      dict lappend leaves $leaf [list "$register/CLK" $x $y]
    }
    set chosen {}
    set dropped {}
    dict for {leaf members} $leaves {
      foreach group [split_pins $members $lag_group_size $lag_group_span] {
        set reason ""
        foreach member $group {
          set register [string range [lindex $member 0] 0 end-4]
          lassign [dict get $figures $register] d_setup d_hold clock
          set q_setup [dict get $launch $register]
          if {$clock + $step_ps > $latest_ps} {
            set reason [format "%s at %.1f ps would pass %.1f" $register $clock $latest_ps]
          } elseif {$q_setup - $step_ps < $q_margin_ps} {
            set reason [format "%s launches with %.1f ps of setup to registers that keep their clock" $register $q_setup]
          } elseif {$d_hold - $step_ps < $hold_margin_ps} {
            set reason [format "%s has %.1f ps of hold" $register $d_hold]
          }
          if {$reason ne ""} {
            break
          }
        }
        if {$reason ne ""} {
          incr refused
          puts "flow: skew: pass $pass: a group of [llength $group] on $leaf refused: $reason"
          foreach member $group {
            lappend dropped [string range [lindex $member 0] 0 end-4]
          }
          continue
        }
        lappend chosen [list $leaf $group]
      }
    }
    if {![llength $dropped]} {
      break
    }
    set kept_candidates {}
    foreach register $candidates {
      if {[lsearch -exact $dropped $register] < 0} {
        lappend kept_candidates $register
      }
    }
    set candidates $kept_candidates
  }
  if {[llength $dropped]} {
    error "skew: the candidate set did not settle in four passes"
  }
  # Insert the chosen groups' buffers
  set kept {}
  foreach pair $chosen {
    lassign $pair leaf group
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member pin x y
      lappend load_pins [get_pins $pin]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    insert_buffer -buffer_cell $leaf_master -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_skew -net_name clk_skew_net
    set first [lindex $group 0 0]
    set buffer [[[[$block findInst [string range $first 0 end-4]] findITerm CLK] getNet] getFirstOutput]
    lappend kept [list [[$buffer getInst] getName] [lmap member $group {lindex $member 0}]]
  }
  # Report each group as it now times
  foreach pair $kept {
    lassign $pair buffer_name pins
    set report {}
    foreach pin $pins {
      set register [string range $pin 0 end-4]
      lassign [dict get $figures $register] d_setup d_hold clock
      set output [get_pins -quiet $register/QN]
      if {$output eq ""} {
        set output [get_pins $register/Q]
      }
      lappend report [format "%s clock %.1f to %.1f, D %.1f to %.1f, Q to others %.1f, Q now %.1f, hold %.1f to %.1f" $register \
        $clock [get_property [get_pins $pin] arrival_max_rise] \
        $d_setup [get_property [get_pins $register/D] slack_max] \
        [dict get $launch $register] [get_property $output slack_max] \
        $d_hold [get_property [get_pins $register/D] slack_min]]
    }
    puts "flow: skew: $buffer_name: [join $report {; }]"
  }
  puts [format "flow: skew: %d groups buffered, %d refused, %d endpoints under %.1f ps of setup" [llength $kept] $refused [llength $ends] $slack_goal_ps]
  return $kept
}
