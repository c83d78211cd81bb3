# Growth of the VDD_SW region, stage by stage
# Reads the top's stage databases named in STAGES (build/router_top/STAGE.odb, in flow order) and prints, for each, what stands inside the fence: the register files, the taps, the cells that the first stage already held, wherever they stood then (at their area then and now, so that resizing and the scan swap show), and the cells that each later stage added, by the name stem that the tool gave them. It judges nothing; a missing database or fence stops it with an error. The top's final stage renames the fenced cells into u_local, so there every added cell reads as one of u_local's, with the same area.
# Usage: DESIGN=router_top STAGES="floorplan place scan cts repair route eco eco2 eco3 final" openroad -exit -no_init scripts/region_growth.tcl

source [file join [file dirname [info script]] ../flow/lib/load.tcl]

if {![info exists ::env(STAGES)] || [llength $::env(STAGES)] < 2} {
  puts "region growth: STAGES must name at least two stages"
  exit 2
}

# Each stage is read into a database of its own, so lengths are turned into microns with that database's units.
proc inst_area {inst dbu} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc stem {name} {
  # rebuffer123 -> rebuffer, clkbuf_3_0__f_clk... -> clkbuf, hold_mend12 -> hold_mend
  if {[regexp {^(u_local[./])} $name]} {
    return synthesized
  }
  if {[regexp {^(hold_mend|clk_[a-z]+)} $name -> prefix]} {
    return $prefix
  }
  regsub {[0-9]*$} [lindex [split $name _] 0] "" s
  return $s
}

set first_areas {}
set previous {}
set added_count {}
foreach stage $::env(STAGES) {
  set path $build/$stage.odb
  if {![file exists $path]} {
    puts "region growth: no database $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set region [$block findRegion $region_name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    puts "region growth: $stage has no single fence box for $region_name"
    exit 2
  }
  set fence [lindex [$region getBoundaries] 0]
  set fx1 [$fence xMin]
  set fy1 [$fence yMin]
  set fx2 [$fence xMax]
  set fy2 [$fence yMax]
  set fence_area [expr {double($fx2 - $fx1) * ($fy2 - $fy1) / ($dbu * $dbu)}]
  set macros 0.0
  set taps 0.0
  set base_now 0.0
  set base_then 0.0
  set added {}
  set names {}
  if {$previous eq ""} {
    foreach inst [$block getInsts] {
      dict set first_areas [$inst getName] [inst_area $inst $dbu]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $fx1 || [$box xMin] >= $fx2 || [$box yMax] <= $fy1 || [$box yMin] >= $fy2} {
      continue
    }
    set name [$inst getName]
    set area [inst_area $inst $dbu]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[dict exists $first_areas $name]} {
      set base_now [expr {$base_now + $area}]
      set base_then [expr {$base_then + [dict get $first_areas $name]}]
    } else {
      set key [stem $name]
      if {![dict exists $added_count $key]} {
        puts "region growth: $stage   example of $key: $name"
      }
      dict incr added_count $key
      if {![dict exists $added $key]} {
        dict set added $key 0.0
      }
      dict set added $key [expr {[dict get $added $key] + $area}]
    }
  }
  set used [expr {$macros + $taps + $base_now}]
  dict for {key area} $added {
    set used [expr {$used + $area}]
  }
  puts [format "region growth: %-9s %.1f%% (%.0f of %.0f um2): register files %.0f, taps %.0f, first-stage cells %.1f (%.1f at %s), added %.1f um2" \
    $stage [expr {100.0 * $used / $fence_area}] $used $fence_area $macros $taps $base_now $base_then \
    [lindex $::env(STAGES) 0] [expr {$used - $macros - $taps - $base_now}]]
  foreach key [lsort [dict keys $added]] {
    puts [format "region growth: %-9s   added %-14s %5d cells %7.1f um2" $stage $key [dict get $added_count $key] [dict get $added $key]]
  }
  set added_count {}
  set previous $stage
  odb::dbDatabase_destroy $db
}
