# Steps that every timing ECO on a routed database shares
# The partitions' rounds (flow/lib/eco.tcl) and the top's (flow/router_top/eco.tcl) both source this file after opening their stage.

# Extract the routed wires, then take every signal wire off and route globally again
# Repair on a routed database reads the nets that it changes from global routes, which only a global route in this session builds: with the stored guides alone it stops (RSZ-0074) or crashes.
# The extraction then replaces the global-route estimates on every net, and repair estimates only the nets that it changes. One set of extraction rules serves both corners.
proc eco_extract_and_reroute {spef} {
  global platform_dir corners
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts [format "flow: eco: extracted, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

# Note the location, orientation and master of every cell
proc eco_note_placed {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $placed
}

# Legalize the new and resized cells alone
# Every other cell is locked, so that the placement that the extraction describes stays as it was. Extra arguments go to detailed_placement.
proc eco_legalize_new {placed args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
      continue
    }
    if {[lindex [dict get $placed $name] 3] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Note the pins of every signal net, as sorted instance/pin and port names
proc eco_note_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set connections [$net getName] [net_pin_names $net]
  }
  return $connections
}
proc net_pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note every signal net's route guides, as left by the route that made the database
# Call it before eco_extract_and_reroute, whose global route replaces them.
proc eco_note_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach guide [$net getGuides] {
      lappend list [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $list]} {
      dict set guides [$net getName] $list
    }
  }
  return $guides
}

# Give every net that the round left unchanged its noted guides again
# The detailed router routes each net inside its guides. This round's global route gave every net new ones, and with them the detailed router laid the whole block out anew: in rel-3 the second round's reroute moved setup by 10.9 ps and the region's clock gate by 15 ps. With its old guides an unchanged net is routed on the layers and through the cells that it had, and only the changed nets follow the new global route: development run top-route-15 repeated rel-3's second round so, and its hold mend's 8.0 ps at FF came out at 2.8 ps after the reroute (rel-3: -15.3 ps). A net is changed as in eco_changed_nets. The detailed router does not keep the wires themselves: with every unchanged net's wire left in place (top-route-14), it broke their connectivity and ended its first pass with 1.9 million violations.
proc eco_restore_guides {placed connections guides} {
  set block [ord::get_db_block]
  set changed [eco_changed_nets $placed $connections]
  set restored 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $guides $name]} {
      incr kept
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry [dict get $guides $name] {
      lassign $entry layer via_layer box congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "flow: eco: $restored unchanged nets take their old guides, $kept nets keep this round's ([dict size $changed] changed)"
  return $restored
}

# The signal nets that a round changed, as a dict of names
# A net is changed when it is new, when its pins differ from those noted, or when a cell on it is new or moved, turned or resized.
proc eco_changed_nets {placed connections} {
  set block [ord::get_db_block]
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
      dict set changed_insts [$inst getName] 1
    }
  }
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pin_names $net]} {
      dict set changed $name 1
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        dict set changed $name 1
        break
      }
    }
  }
  return $changed
}

# Count the cells that are new or whose place or master changed
proc eco_count_changed {placed} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
      incr changed
    }
  }
  puts "flow: eco: $changed cells new or resized"
  return $changed
}

# Route in detail and stop on any violation that the router leaves
source [file join [file dirname [info script]] route_steps.tcl]
proc eco_detail_route {stage} {
  route_detail $stage "eco: "
}

# Judge the result on new extracted parasitics and report the stage
# The caller saves the stage first, since the extraction drops the router's patches from the database.
proc eco_judge {stage} {
  global platform_dir corners build
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
  puts [format "flow: eco: after, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

# Put a hold cell in front of each data pin that repair left short
# repair_timing leaves a few endpoints in every round (RSZ-0064), and it never buffers some nets, such as a port buffer's output. Each endpoint under margin_ps of hold at the corner gets one cell in front of its pin, beside its register, where setup at the slow corner keeps setup_room_ps. A cell takes load off the net, which speeds up the other pins on it, so the search repeats. Call it before legalizing, so that the new cells are placed with the rest.
proc eco_mend_hold {margin_ps cell setup_room_ps {corner fast}} {
  set block [ord::get_db_block]
  set mended 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin_ps -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path_end endpoint]
    }
    set added 0
    foreach pin $ends {
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [dict exists $left $name]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $setup_room_ps} {
        dict set left $name $setup
        continue
      }
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_mend -net_name hold_mend_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
    incr mended $added
    puts [format "flow: eco: hold mend round %d at the %s corner: %d cells, hold WNS %.1f ps" $round $corner $added [sta::worst_slack -corner $corner -min]]
    if {$added == 0} {
      break
    }
  }
  dict for {name setup} $left {
    puts "flow: eco: hold at $name left, setup $setup ps"
  }
  return $mended
}

# Faster registers at setup misses
# A scan register at a setup miss is swapped to its SLVT flavour of the same drive and footprint, which has a shorter setup time and clock-to-output, where the paths into it keep hold_margin_ps of hold and the paths out of it twice as much, since the SLVT register launches them sooner. A register without that room is named and left. Synthesis and repair never choose a scan register (they are kept from the mapping), so only this step changes their threshold voltage. No swap is tried and undone: in development run top-route-13 a swap and its undo on one register left the timer's worst slack at -1313.4 ps with no path behind it.
# Returns the number of registers swapped.
proc swap_setup_registers {margin_ps hold_margin_ps} {
  set db [ord::get_db]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin_ps -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint] [get_property $path_end slack]
  }
  set swapped {}
  foreach {pin slack} $ends {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    set fast [$db findMaster ${stem}SL]
    if {$fast eq "NULL"} {
      error "no SLVT flavour ${stem}SL of $master"
    }
    set hold_in [get_property $pin slack_min]
    set hold_out 1e9
    foreach output [get_pins -quiet "[$inst getName]/Q*"] {
      set value [get_property $output slack_min]
      if {$value ne "" && $value ne "INF"} {
        set hold_out [expr {min($hold_out, $value)}]
      }
    }
    if {$hold_in eq "" || $hold_in eq "INF"} {
      set hold_in 1e9
    }
    if {$hold_in < $hold_margin_ps || $hold_out < 2 * $hold_margin_ps} {
      puts [format "flow: eco: register %s kept %s: setup %.1f ps, hold %.1f ps in and %.1f ps out" $name $master $slack $hold_in $hold_out]
      continue
    }
    lappend swapped $inst $fast $name $slack
  }
  foreach {inst fast name slack} $swapped {
    $inst swapMaster $fast
  }
  foreach {inst fast name slack} $swapped {
    puts [format "flow: eco: register %s to %s: setup %.1f to %.1f ps" $name [$fast getName] $slack [get_property [get_pins $name] slack_max]]
  }
  set count [expr {[llength $swapped] / 4}]
  puts "flow: eco: $count registers at setup misses swapped to SLVT"
  return $count
}

# Swap Vt on the paths that still miss setup, on a routed database
# A faster flavour keeps the cell's footprint and pins, so the routed wires and their extraction stay valid, and no reroute moves the paths again. Cells on every path under margin_ps of setup at the slow corner, and the capturing register, through its output since a faster flavour has a shorter setup time, go one flavour faster (RVT to LVT, LVT to SLVT) in rounds, while their output keeps hold_margin_ps of hold. setup_mode and hold_mode are scripts that load the constraints in which setup is judged and hold is checked; empty, the session's own constraints serve both.
proc final_vt_swap {margin_ps hold_margin_ps setup_mode hold_mode} {
  set faster {R L L SL}
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    if {$setup_mode ne ""} {
      uplevel #0 $setup_mode
    }
    if {[sta::worst_slack -corner slow -max] >= $margin_ps} {
      break
    }
    # Collect the output pins first, because a hold query below invalidates the paths
    set outputs {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin_ps -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {[llength $endpoint]} {
        foreach pin [get_pins -quiet -of_objects $endpoint -filter "direction == output"] {
          dict set outputs [get_full_name $pin] 1
        }
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set outputs [get_full_name $pin] 1
        }
      }
    }
    if {$hold_mode ne ""} {
      uplevel #0 $hold_mode
    }
    set candidates {}
    foreach name [dict keys $outputs] {
      # A port on the path (an output port's pin) belongs to no cell
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [llength [get_cells -quiet -of_objects $pin]] != 1} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [lsearch -exact $candidates $inst] >= 0} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base vt]} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_margin_ps} {
        continue
      }
      lappend candidates $inst
    }
    if {![llength $candidates]} {
      break
    }
    foreach inst $candidates {
      regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base vt
      $inst swapMaster [[ord::get_db] findMaster $base[dict get $faster $vt]]
      incr swapped
    }
  }
  if {$setup_mode ne ""} {
    uplevel #0 $setup_mode
  }
  puts [format "flow: %d Vt swaps, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $swapped [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  return $swapped
}
