# Fence membership of new cells

# Note the cells that the stage starts with
set fence_group [lindex [[$block findRegion $region_name] getGroups] 0]
set switched [$block findNet VDD_SW]
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

# Put new cells on region nets into the fence
# Repair adds cells that join no group. One driven from a fenced cell carries a region signal up to its clamp, so it joins the fence and VDD_SW. So does one whose every load is fenced, such as a buffer on scan_en into the region: outside, it drove its 46 loads from 25 um away at 0.55 ns of slew (run top-route-2), and it is off only when its loads are. Every other new cell is always-on and stays out.
proc fence_new_cells {} {
  global block fence_group switched original
  set added 1
  set total 0
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [dict exists $original [$inst getName]]} {
        continue
      }
      set fed 0
      set loads 0
      set fenced_loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $fence_group} {
              set fed 1
            }
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]]} {
            incr loads
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              incr loads
              incr fenced_loads [expr {[[$load getInst] getGroup] eq $fence_group}]
            }
          }
        }
      }
      if {$fed || ($loads > 0 && $fenced_loads == $loads)} {
        join_fence $inst
        incr added
      }
    }
    incr total $added
  }
  puts "flow: $total new cells joined the fence"
}

# Put new cells on link port nets into the port strips
# A hold or repair buffer between a port buffer and its partition pin joins the strips' group, so the legalizer keeps it in the strip and the net off the partition.
proc strip_new_cells {} {
  global block original
  set region [$block findRegion port_strips]
  if {$region eq "NULL"} {
    return
  }
  set strip_group [lindex [$region getGroups] 0]
  set added 1
  set total 0
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [dict exists $original [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set linked 0
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $strip_group} {
            set linked 1
            break
          }
        }
        if {$linked} {
          $strip_group addInst $inst
          incr added
          break
        }
      }
    }
    incr total $added
  }
  puts "flow: $total new cells joined the port strips"
}

proc join_fence {inst} {
  global fence_group switched
  $fence_group addInst $inst
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply connect $switched
  }
}

# Legalize new cells
# Always-on cells that land in the fence or the clamp band can find their nearest legal row 40 um away.
set displacement {60 60}
proc legalize {} {
  global displacement
  fence_new_cells
  strip_new_cells
  detailed_placement -max_displacement $displacement
  if {[pull_strays]} {
    detailed_placement -max_displacement $displacement
  }
}

# Pull cells back into their regions
# With the port strips as a third region, the legalizer left one clamp just outside the band that holds it (run top-place-14). A cell outside every box of its region is moved to the nearest point inside one, for a second legalization.
proc pull_strays {} {
  global block
  set moved 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        set best {}
        set best_distance -1
        foreach box $boxes {
          set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - [$cell getDX])}]
          set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - [$cell getDY])}]
          set distance [expr {abs($x - [$cell xMin]) + abs($y - [$cell yMin])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
          }
        }
        if {$best_distance > 0} {
          $inst setLocation {*}$best
          incr moved
        }
      }
    }
  }
  if {$moved} {
    puts "flow: $moved cells pulled back into their regions"
  }
  return $moved
}

# Count the cells that stand outside every box of their region
proc region_outsiders {} {
  set block [ord::get_db_block]
  set outside 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
          if {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] && [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          puts "flow: [$inst getName] stands outside region [$region getName]"
          incr outside
        }
      }
    }
  }
  return $outside
}

# Check the placement, with the region check taken again exactly
# check_placement judges a region cell one row too high here. It takes the cell's row index from its height over the core's lower edge and turns that index back into a height on its row grid, which starts at the lowest row; the floorplan drops the rows on the die edges, so the lowest row stands one row over that edge. The box that it tests therefore lies one row over the cell, and it fails a cell whose row above meets two region boxes or none. In rel-14 it failed the clamp u_iso_slot.g_bit[2].u_and in the row under the clamp band's top box, though the cell lay inside the band's east box; moved one and two rows down it passed, and in that row it failed at every x tried (run record: crossing repair, rel-14). The legalizer counts rows from the grid and is not affected.
# The tool's command is therefore called under another name. Any failure other than a region failure stands, and the region check is taken again exactly: every cell of a region must lie inside one of its boxes.
if {[info commands dpl_check_placement] eq ""} {
  rename check_placement dpl_check_placement
}
proc check_placement {args} {
  if {![catch {dpl_check_placement {*}$args} message]} {
    return
  }
  if {![string match *DPL-0033* $message]} {
    error $message
  }
  set category [[ord::get_db_block] findMarkerCategory DPL]
  if {$category eq "NULL"} {
    error $message
  }
  set region_failures 0
  foreach kind [$category getMarkerCategories] {
    set count [$kind getMarkerCount]
    if {[$kind getName] eq "Region_placement_failures"} {
      set region_failures $count
    } elseif {$count} {
      error "$message ([$kind getName]: $count)"
    }
  }
  if {!$region_failures} {
    error $message
  }
  set outside [region_outsiders]
  if {$outside} {
    error "$outside cells stand outside their regions"
  }
  puts "flow: check_placement failed $region_failures region cell(s) for its row offset and passed every other check; every region cell lies inside a box of its region"
}

# Check the fence
# An always-on cell must never stand in the fence.
proc check_fence {} {
  global block fence_group fence
  set intruders 0
  lassign $fence x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getGroup] ne $fence_group && [ord::dbu_to_microns [$box xMin]] >= $x1 && [ord::dbu_to_microns [$box xMax]] <= $x2 \
      && [ord::dbu_to_microns [$box yMin]] >= $y1 && [ord::dbu_to_microns [$box yMax]] <= $y2 \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      puts "flow: always-on cell [$inst getName] stands in the fence"
      incr intruders
    }
  }
  if {$intruders} {
    error "$intruders always-on cells stand in the fence"
  }
}

# Tie fenced cells to VDD_SW
# global_connect applies the VDD rule to every cell, so the fence members and the taps inside it are connected again afterwards.
proc connect_switched {} {
  global block fence_group switched fence
  lassign $fence x1 y1 x2 y2
  set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  set moved 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set inside [expr {[$bbox xMin] >= [lindex $box 0] && [$bbox yMin] >= [lindex $box 1] \
      && [$bbox xMax] <= [lindex $box 2] && [$bbox yMax] <= [lindex $box 3]}]
    if {!$inside && [$inst getGroup] ne $fence_group} {
      continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
      $iterm connect $switched
      $iterm setSpecial
      incr moved
    }
  }
  puts "flow: $moved instances on VDD_SW"
}
