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
