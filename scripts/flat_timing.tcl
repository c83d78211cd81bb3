# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/settings.tcl
suppress_msg 1212
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check: FAIL $message"
}
proc stop {message} {
  puts "check: $message"
  puts "FAIL flat timing: cannot run, $message"
  exit 2
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc progress {message} {
  puts [format "check: %s (%.0f s)" $message [expr {([clock milliseconds] - $::start) / 1000.0}]]
}
set start [clock milliseconds]

# Level, corner and mode
set level [setting LEVEL router_top]
set corner [setting CORNER slow]
set mode [setting MODE func]
if {![dict exists $corner_tags $corner]} {
  stop "unknown corner $corner, known: [dict keys $corner_tags]"
}
if {$level eq "router_top"} {
  set sdc $root/flow/sdc/router_top.sdc
  set modes {func func_off shift}
  set copies {u_hop_n hop_port_ns u_hop_e hop_port_ew u_hop_s hop_port_ns u_hop_w hop_port_ew}
  set blocks {hop_port_ns hop_port_ew router_top}
} else {
  set sdc $root/flow/sdc/hop_port.sdc
  set modes {func shift}
  set copies {}
  set blocks [list $level]
}
if {$mode ni $modes} {
  stop "unknown mode $mode for $level, known: $modes"
}
set work [setting WORK $root/build/flat_timing]
file mkdir $work
puts "check: $level, corner $corner, mode $mode, [sta::thread_count] threads"

# Limits
# Insertion delay and skew are the specification's, in ps. Insertion delay is judged at the slow corner.
set insertion_limit 595.0
set skew_limit 100.0

# Drop the clock gates' enable condition
# The kit conditions each ICG's CLK to GCLK fall arc on "(ENA) + (!ENA * SE)", which is true in shift, where SE is held at 1. The timer then disables the gate's unconditional arc and passes no rising edge to GCLK, so every SEQ file is read from a copy without that condition, in every mode as sign-off does. A file in which the edit does not land once in each ICG cell stops the run.
proc drop_gate_condition {source copy} {
  set name [file tail $source]
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  set condition {when : "(ENA) + (!ENA * SE)";}
  set groups {}
  set edits [dict create]
  set kept {}
  set number 0
  foreach line $lines {
    incr number
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens + $closes > 1} {
      stop "$name line $number opens or closes more than one group"
    }
    if {$opens} {
      if {![regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*\\?\s*$} $line -> group argument]} {
        stop "$name line $number opens a group that cannot be read: [string trim $line]"
      }
      lappend groups [list $group $argument {} {}]
      if {$group eq "cell" && [string match ICG* $argument]} {
        dict set edits $argument 0
      }
    } elseif {$closes} {
      if {![llength $groups]} {
        stop "$name line $number closes a group that was never opened"
      }
      set groups [lrange $groups 0 end-1]
    } elseif {[regexp {^\s*related_pin : "(\w+)";$} $line -> pin]} {
      lset groups end 2 $pin
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
      lset groups end 3 $type
    } elseif {[string trim $line] eq $condition && [lmap frame $groups {lindex $frame 0}] eq {library cell pin timing}} {
      set cell [lindex $groups 1 1]
      lassign [lindex $groups end] group argument related type
      if {[string match ICG* $cell] && [lindex $groups 2 1] eq "GCLK" && $related eq "CLK" && $type eq "combinational_fall"} {
        dict incr edits $cell
        continue
      }
    }
    lappend kept $line
  }
  if {[llength $groups]} {
    stop "$name ends inside [llength $groups] open groups"
  }
  if {![dict size $edits]} {
    stop "$name holds no ICG cell"
  }
  dict for {cell count} $edits {
    if {$count != 1} {
      stop "$name: the enable condition matched $count CLK to GCLK fall arcs of $cell, where exactly one was expected"
    }
  }
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $partial $copy
  return [dict size $edits]
}

# Read Liberty for the corner
# The register files have a typical view only, which serves every corner.
set libs [concat [corner_libs $corner] $macro_libs]
set liberty_dir $work/liberty
file mkdir $liberty_dir
set edited 0
foreach lib $libs {
  if {![file exists $lib]} {
    stop "no Liberty $lib"
  }
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $liberty_dir/[file tail $lib]
    set gates [drop_gate_condition $lib $copy]
    puts "check: $copy has the enable condition dropped from $gates ICG cells"
    set lib $copy
    incr edited
  }
  read_liberty $lib
}
if {!$edited} {
  stop "no SEQ Liberty among the files of corner $corner"
}
progress "read [llength $libs] Liberty files, $edited of them edited copies"

# Read the netlists and link flat
# Partitions come first, so that the top's instances of them link to their netlists.
foreach name $blocks {
  set netlist [setting NETLIST_$name $root/build/$name/final.v]
  if {![file exists $netlist]} {
    stop "no netlist of $name at $netlist"
  }
  puts "check: netlist $name $netlist"
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [link_design $level]
set link_messages [sta::redirect_string_end]
if {!$linked} {
  puts $link_messages
  stop "link of $level failed"
}

# Check the black boxes
# Fill and tap cells have no Liberty and link as black boxes. Any black box with a connection fails, so a partition that did not link cannot pass.
set black_boxes [dict create]
foreach {match module instance} [regexp -all -inline {module (\S+) not found\. Creating black box for (\S+)\.} $link_messages] {
  dict set black_boxes $module $instance
}
dict for {module instance} $black_boxes {
  set pins [get_pins -quiet -of_objects [get_cells $instance]]
  if {[llength $pins]} {
    stop "$module has no Liberty or netlist and $instance connects [llength $pins] pins"
  }
}
set copy_instances [dict keys $copies]
foreach instance $copy_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "partition copy $instance is not a linked netlist"
  }
}
progress "linked $level, black boxes without pins: [lsort [dict keys $black_boxes]]"

# Stitch top ports that abut a partition pin
# A hop port sits on the partition pin that it feeds, so the top's SPEF has no net for it and only the partition's SPEF holds its wire. Each such net gets a one milliohm top section, read before the top's SPEF so that any net that the top did extract replaces it.
set stitch $work/stitch_${mode}_$corner.spef
set handle [open $stitch w]
puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$level\"\n*DATE \"[clock format [clock seconds]]\"\n*VENDOR \"Quabbin-RTR\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"1\""
puts $handle "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set stitched 0
foreach port [get_ports -quiet *] {
  set port_name [get_full_name $port]
  set net [get_nets -quiet $port_name]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set copy_pins {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set instance [lindex [split $pin_name /] 0]
    if {![get_property $pin is_hierarchical] || $instance ni $copy_instances} {
      set copy_pins {}
      break
    }
    lappend copy_pins "$instance:[string range $pin_name [string length $instance/] end]"
  }
  if {![llength $copy_pins]} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
  puts $handle "*D_NET $port_name 0\n*CONN\n*P $port_name $direction"
  foreach pin $copy_pins {
    puts $handle "*I $pin $direction"
  }
  puts $handle "*RES"
  set index 0
  foreach pin $copy_pins {
    puts $handle "[incr index] $port_name $pin 0.001"
  }
  puts $handle "*END\n"
  incr stitched
}
close $handle
puts "check: $stitched top ports abut a partition pin and get a stitch in $stitch"

# Read parasitics
# The top goes first. The top's SPEF replaces a whole net, while a partition's SPEF adds its part to the top's net at each partition pin, so reading the partitions first loses their side of every boundary net.
set spef_files {router_top final.spef hop_port_ns eco3.spef hop_port_ew eco3.spef}
if {$stitched} {
  read_spef $stitch
}
set spef [setting SPEF_$level $root/build/$level/[dict get $spef_files $level]]
if {![file exists $spef]} {
  stop "no SPEF of $level at $spef"
}
read_spef $spef
progress "SPEF $level $spef"

# Each partition copy takes its master's SPEF under its own instance path.
foreach {instance name} $copies {
  set spef [setting SPEF_$name $root/build/$name/[dict get $spef_files $name]]
  if {![file exists $spef]} {
    stop "no SPEF of $name at $spef"
  }
  read_spef -path $instance $spef
  progress "SPEF $instance $spef"
}

# Find nets without parasitics
# A driver whose net has no load and leaves through no port has nothing to annotate. Every other driver must reach each of its loads through the SPEF's resistors.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return -1
    }
    return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0}]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  if {[llength [get_pins -quiet -of_objects $net]] > 1} {
    return 1
  }
  set net_name [get_full_name $net]
  if {[get_ports -quiet $net_name] ne ""} {
    return 1
  }
  set boundary [get_pins -quiet $net_name]
  return [expr {$boundary ne "" && [get_property $boundary is_hierarchical]}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file $work/annotation_${mode}_$corner.txt
set handle [open $annotation_file w]
puts -nonewline $handle $annotation
close $handle
set section ""
set unannotated 0
set floating 0
set partial 0
set partial_loads 0
set reported_unannotated -1
set reported_partial -1
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set reported_unannotated $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set reported_partial $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set loaded [has_loads $name]
    if {$loaded < 0} {
      fail "unparsed line in the annotation report: $line"
    } elseif {$loaded} {
      incr unannotated
      if {$unannotated <= 10} {
        fail "the net of $name has loads and no parasitics"
      }
    } else {
      incr floating
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    incr partial
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    incr partial_loads
    if {$partial_loads <= 10} {
      fail "$name has no parasitics from its driver $driver"
    }
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$reported_unannotated < 0 || $reported_partial < 0} {
  fail "no driver counts in the annotation report"
}
if {$unannotated + $floating != $reported_unannotated || $partial != $reported_partial} {
  fail "annotation report lists [expr {$unannotated + $floating}] and $partial drivers against counts $reported_unannotated and $reported_partial"
}
progress "annotation: $unannotated loaded nets without parasitics, $partial partly annotated with $partial_loads loads left out, $floating drivers with no load, in $annotation_file"
if {$unannotated + $partial > 0} {
  fail "[expr {$unannotated + $partial}] loaded nets are not fully annotated"
}

# Note register clocks tied in the netlist
set tied_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set tied_clocks [get_full_name $pin] 1
  }
}
puts "check: [dict size $tied_clocks] register clock pins are tied in the netlist"

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
progress "read $sdc in $mode"

# Slack
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
progress [format "%s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup_slack $hold_slack]
if {$setup_slack < 0} {
  fail [format "setup slack %.1f ps in %s at %s" $setup_slack $mode $corner]
}
if {$hold_slack < 0} {
  fail [format "hold slack %.1f ps in %s at %s" $hold_slack $mode $corner]
}
puts "check: worst setup paths"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
puts "check: worst hold paths"
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

# Count untimed registers
# A register is untimed when its clock pin has no arrival on an edge that launches or captures there. One whose clock only the mode's case analysis holds constant sits in logic that the mode switches off (the local port in func_off), so it is counted apart and passes.
set clock_roles {{Reg Clk to Q} {Latch En to Q} setup hold}
set clock_edges [dict create]
proc clock_edges {pin} {
  global clock_edges clock_roles
  set cell [[$pin instance] liberty_cell]
  set port [[$pin liberty_port] bus_name]
  set key "[$cell name] $port"
  if {![dict exists $clock_edges $key]} {
    set edges {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [[$arcs from] bus_name] ne $port || [$arcs role] ni $clock_roles} {
        continue
      }
      foreach arc [$arcs timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    dict set clock_edges $key [lsort -unique $edges]
  }
  return [dict get $clock_edges $key]
}
set registers 0
set untimed 0
set held_off 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set edges [clock_edges $pin]
  set missing {}
  foreach edge $edges {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      lappend missing $edge
    }
  }
  if {[llength $edges] && ![llength $missing]} {
    continue
  }
  set name [get_full_name $pin]
  if {[sta::pin_sim_logic_value $pin] in {0 1} && ![dict exists $tied_clocks $name]} {
    incr held_off
    continue
  }
  incr untimed
  if {$untimed > 3} {
    continue
  }
  if {[llength $edges]} {
    puts "check: $name has no clock arrival on its [join $missing { and }] edge in $mode"
  } else {
    puts "check: $name has no clocked timing arc in its Liberty"
  }
}
progress "$registers register clock pins, $untimed untimed in $mode at $corner, $held_off held constant by the mode"
if {!$registers} {
  fail "no register clock pins found"
}
if {$untimed} {
  fail "$untimed registers have no clock arrival in $mode at $corner"
}

# Clock tree
# The tree of each clock port is walked through every level of the hierarchy, through combinational cells and clock gates, to the clock pins of registers and macros.
proc lib_clock_pin {pin} {
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && [get_property $port is_clock]}]
}
set sequential_refs [dict create]
proc is_sequential {cell} {
  global sequential_refs
  set ref [get_property $cell ref_name]
  if {![dict exists $sequential_refs $ref]} {
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[lib_clock_pin $pin]} {
        set clocked 1
        break
      }
    }
    dict set sequential_refs $ref $clocked
  }
  return [dict get $sequential_refs $ref]
}

# A clock gate is held closed when every input but its clock is a constant 0.
proc is_held_closed {cell clock_pin} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin] && [sta::pin_sim_logic_value $pin] ne "0"} {
      return 0
    }
  }
  return 1
}
set tree_slews {}
set data_loads 0
set sink_counts [dict create]
set insertion_all {}
foreach clock_port [get_ports -quiet {clk fabric_clk}] {
  set port_name [get_full_name $clock_port]
  set frontier [list [list [get_nets $port_name] 0]]
  set seen [dict create]
  set sinks {}
  set sink_stopped [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net stopped
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $load is_hierarchical]} {
          set inner [get_nets -quiet $name]
          if {$inner ne ""} {
            lappend next [list $inner $stopped]
          }
          continue
        }
        lappend tree_slews [list [get_property $load slew_max] $name]
        set cell [get_cells -of_objects $load]
        set through 0
        set gate_closed $stopped
        if {[lib_clock_pin $load]} {
          if {[string match ICG* [get_property $cell ref_name]]} {
            set through 1
            if {[is_held_closed $cell $load]} {
              set gate_closed 1
            }
          } else {
            lappend sinks $load
            dict set sink_stopped $name $stopped
          }
        } elseif {[is_sequential $cell]} {
          incr data_loads
          if {$data_loads <= 5} {
            puts "check: $port_name reaches data pin $name"
          }
        } else {
          set through 1
        }
        if {$through} {
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend tree_slews [list [get_property $output slew_max] [get_full_name $output]]
            set outer [get_nets -quiet -of_objects $output]
            if {$outer ne "" && $outer ne "NULL"} {
              lappend next [list $outer $gate_closed]
            }
          }
        }
      }
    }
    set frontier $next
  }

  # Insertion delay at the sinks, by level
  set parts [concat top $copy_instances]
  foreach part $parts {
    dict set counts $part 0
    dict set part_unclocked $part 0
    dict set part_latest $part -1e9
    dict set part_earliest $part 1e9
  }
  set macros 0
  set latest -1e9
  set earliest 1e9
  set unclocked 0
  set gated_off 0
  foreach sink $sinks {
    set name [get_full_name $sink]
    set prefix [lindex [split $name /] 0]
    set part [expr {$prefix in $copy_instances ? $prefix : "top"}]
    dict incr counts $part
    if {[string match fakeregfile* [get_property [get_cells -of_objects $sink] ref_name]]} {
      incr macros
    }
    set arrival [get_property $sink arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      if {[dict get $sink_stopped $name]} {
        incr gated_off
        continue
      }
      incr unclocked
      dict incr part_unclocked $part
      if {$unclocked <= 3} {
        puts "check: $port_name reaches $name with no clock edge in $mode, and no clock gate on the way is held closed"
      }
      continue
    }
    if {$arrival > [dict get $part_latest $part]} {
      dict set part_latest $part $arrival
    }
    if {$arrival < [dict get $part_earliest $part]} {
      dict set part_earliest $part $arrival
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  dict set sink_counts $port_name [llength $sinks]
  progress "$port_name [llength $sinks] sinks, $macros of them macro clock pins"
  foreach part $parts {
    if {[dict get $counts $part] == 0 || [dict get $part_latest $part] < 0} {
      continue
    }
    puts [format "check: %s %s %d sinks, %d without a clock edge, insertion %.1f to %.1f ps" $port_name $part \
      [dict get $counts $part] [dict get $part_unclocked $part] [dict get $part_earliest $part] [dict get $part_latest $part]]
  }
  if {$gated_off} {
    puts "check: $port_name $gated_off sinks sit behind clock gates that the constraints hold closed in $mode"
  }
  if {$unclocked} {
    fail "$port_name $unclocked sinks get no clock edge in $mode, so their setup and hold go unchecked"
  }

  # Skew over the whole hierarchy
  if {![llength $sinks] || $latest < 0} {
    fail "$port_name reaches no clocked sink in $mode"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "check: %s insertion %.1f to %.1f ps (latest %s, earliest %s), skew %.1f ps" \
    $port_name $earliest $latest $latest_pin $earliest_pin $skew]
  if {$port_name eq "clk"} {
    set insertion_all [list $latest $skew]
    if {$corner eq "slow" && $latest > $insertion_limit} {
      fail [format "clk insertion delay %.1f ps at %s is above %.0f ps" $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "clk skew %.1f ps is above %.0f ps" $skew $skew_limit]
    }
  }
}
if {![dict exists $sink_counts clk] || [dict get $sink_counts clk] == 0} {
  fail "no clk sinks found"
}
if {$data_loads} {
  fail "clock trees reach $data_loads data pins of registers"
}

# Slew on the tree
# The SDC's clock-path limit is read back from the constraints as written, and the kit's own limits come from the timer's slew check.
set written $work/${level}_${mode}_$corner.sdc
write_sdc $written
set handle [open $written]
set sdc_text [read $handle]
close $handle
set clock_limit ""
foreach line [split $sdc_text \n] {
  if {[string match "set_max_transition*-clock_path*" $line]} {
    if {![regexp {\s([0-9.eE+-]+)\s+\[} $line -> value]} {
      fail "unparsed clock-path limit: $line"
    } elseif {$clock_limit eq "" || $value < $clock_limit} {
      set clock_limit $value
    }
  }
}
set tree_slews [lsort -real -decreasing -index 0 $tree_slews]
if {![llength $tree_slews]} {
  fail "no clock tree pins found"
  set tree_slews {{0.0 none}}
}
lassign [lindex $tree_slews 0] worst_slew worst_slew_pin
puts [format "check: %d clock tree pins, worst slew %.1f ps at %s, SDC clock-path limit %s" \
  [llength $tree_slews] $worst_slew $worst_slew_pin [expr {$clock_limit eq "" ? "none" : "$clock_limit ps"}]]
puts "check: slowest clock tree pins"
foreach entry [lrange $tree_slews 0 4] {
  puts [format "  %.1f ps %s" {*}$entry]
}
if {$clock_limit ne ""} {
  set over 0
  foreach entry $tree_slews {
    if {[lindex $entry 0] <= $clock_limit} {
      break
    }
    incr over
  }
  if {$over} {
    fail [format "%d clock tree pins are over the SDC's %s ps, worst %.1f ps at %s" $over $clock_limit $worst_slew $worst_slew_pin]
  }
}
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits -max_count 1000000
set slew_report [sta::redirect_string_end]
set tree_pins [dict create]
foreach entry $tree_slews {
  dict set tree_pins [lindex $entry 1] 1
}
set tree_violations 0
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack] && [dict exists $tree_pins $pin]} {
    incr tree_violations
    if {$tree_violations <= 5} {
      fail "clock tree pin $pin slew $slew ps over its limit $limit ps"
    }
  }
}
progress "$tree_violations clock tree pins over the timer's slew limits"

# Verdict
set figures [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_slack $hold_slack]
if {[llength $insertion_all]} {
  append figures [format ", clk insertion %.1f ps, skew %.1f ps" {*}$insertion_all]
}
set clk_sinks [expr {[dict exists $sink_counts clk] ? [dict get $sink_counts clk] : 0}]
append figures [format ", clock slew %.1f ps, %d clk sinks, %d nets unannotated, %d untimed registers" $worst_slew $clk_sinks [expr {$unannotated + $partial}] $untimed]
if {$failures} {
  puts "FAIL flat timing $level $figures, $failures failures"
  exit 1
}
puts "PASS flat timing $level $figures"
