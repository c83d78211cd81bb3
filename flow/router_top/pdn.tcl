# Router top power grid

source [file join [file dirname [info script]] ../lib/load.tcl]
open_stage floorplan
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $fence fence_x1 fence_y1 fence_x2 fence_y2

# Fence the local port and gather the clamps
# Membership is set here, after the scan swap has recreated the flops.
set fence_group [[$block findRegion $region_name] getGroups]
set band_group [[$block findRegion clamp_band] getGroups]
set fenced 0
set clamps 0
foreach inst [$block getInsts] {
  if {[regexp "^${region_scope}\[./\]" [$inst getName]]} {
    $fence_group addInst $inst
    incr fenced
  } elseif {[regexp $clamp_pattern [$inst getName]]} {
    $band_group addInst $inst
    incr clamps
  }
}
puts "flow: $fenced instances fenced, $clamps clamp cells in the band"
if {$clamps == 0} {
  puts "flow: warning, no clamp cell matches $clamp_pattern, so the band is removed"
  odb::dbGroup_destroy $band_group
  odb::dbRegion_destroy [$block findRegion clamp_band]
}

# Create the switched rail
set switched [$block findNet VDD_SW]
if {$switched eq "NULL"} {
  set switched [odb::dbNet_create $block VDD_SW]
}
$switched setSpecial
$switched setSigType POWER
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Connect supplies
# Every cell inside the fence, taps too, goes to VDD_SW by location, because a region rule of add_global_connection leaves them on VDD.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set fence_box [list [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $fence_y1] \
  [ord::microns_to_dbu $fence_x2] [ord::microns_to_dbu $fence_y2]]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [lindex $fence_box 0] && [$box yMin] >= [lindex $fence_box 1] \
    && [$box xMax] <= [lindex $fence_box 2] && [$box yMax] <= [lindex $fence_box 3]}]
  set fenced [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $region_name}]
  if {!$inside && !$fenced} {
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

# Domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name LOCAL -region $region_name -power VDD_SW -ground VSS

# Bump map
# Each rail has its own 50 um grid, VSS offset by half a pitch in x and y. The VDD grid is set by the fence, so that two of its sites fall inside it and carry VDD_SW.
set fence_cx [expr {($fence_x1 + $fence_x2) / 2.0}]
set fence_cy [expr {($fence_y1 + $fence_y2) / 2.0}]
set half [expr {$bump_pitch_um / 2.0}]
set vdd_x0 [expr {fmod($fence_cx - $half, $bump_pitch_um)}]
set vdd_y0 [expr {fmod($fence_cy, $bump_pitch_um)}]
set margin [expr {$pad_um / 4.0}]
set sites {}
foreach net {VDD VSS} x0 [list $vdd_x0 [expr {$vdd_x0 + $half}]] y0 [list $vdd_y0 [expr {$vdd_y0 + $half}]] {
  for {set x [expr {fmod($x0, $bump_pitch_um)}]} {$x < $die_x2} {set x [expr {$x + $bump_pitch_um}]} {
    for {set y [expr {fmod($y0, $bump_pitch_um)}]} {$y < $die_y2} {set y [expr {$y + $bump_pitch_um}]} {
      if {$x < $margin || $y < $margin || $x > $die_x2 - $margin || $y > $die_y2 - $margin} {
        continue
      }
      set rail $net
      if {$net eq "VDD" && $x > $fence_x1 && $x < $fence_x2 && $y > $fence_y1 && $y < $fence_y2} {
        set rail VDD_SW
      }
      lappend sites [list $rail [format %.3f $x] [format %.3f $y]]
    }
  }
}
foreach rail {VDD VDD_SW VSS} {
  set count [llength [lsearch -all -index 0 $sites $rail]]
  puts "flow: $count $rail bump sites"
}
if {[llength [lsearch -all -index 0 $sites VDD_SW]] < 2} {
  error "pdn: the fence holds fewer than two VDD_SW bump sites"
}

# Strap offsets
# One M9 strap of each rail runs through every bump column and one M8 strap through every bump row. The fence grid counts its offsets from the fence corner.
# The block draws close to 5 W/mm2, so M8 and M9 carry straps of 2.0 um, the widest that the kit allows on those layers, as close as their wide-metal spacing of 1.0 um and the bump grid allow.
set strap_width 2.0
set strap_spacing [expr {$strap_pitch_um / 2.0 - $strap_width}]
set m9_offset [expr {fmod($vdd_x0, $strap_pitch_um)}]
set m8_offset [expr {fmod($vdd_y0, $strap_pitch_um)}]
set m9_local [expr {fmod($vdd_x0 - $fence_x1 + 10 * $strap_pitch_um, $strap_pitch_um)}]
set m8_local [expr {fmod($vdd_y0 - $fence_y1 + 10 * $strap_pitch_um, $strap_pitch_um)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_um -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_um -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Local port grid
define_pdn_grid -name local -voltage_domains LOCAL -starts_with POWER -pins M9
add_pdn_stripe -grid local -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid local -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid local -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid local -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid local -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid local -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_um -offset $m8_local
add_pdn_stripe -grid local -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_um -offset $m9_local
add_pdn_connect -grid local -layers {M1 M2}
add_pdn_connect -grid local -layers {M2 M5}
add_pdn_connect -grid local -layers {M5 M6}
add_pdn_connect -grid local -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid local -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid local -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, reached on M7
set partition_insts {}
foreach {name info} $partitions {
  lappend partition_insts $name
}
define_pdn_grid -name partitions -macro -instances $partition_insts -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories
set core_srams {}
set local_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch -exact $partition_insts [$inst getName]] >= 0} {
    continue
  }
  if {[regexp "^${region_scope}\[./\]" [$inst getName]]} {
    lappend local_srams [$inst getName]
  } else {
    lappend core_srams [$inst getName]
  }
}
# An always-on register file gets M5 straps every 1.08 um over its M4 bars, as in the partitions, since its current otherwise reaches the bars through one or two straps.
# pdngen leaves a macro grid in the fence domain empty when it has straps of its own (PDN-0232), so the fence grid instead has its M5 straps at 2.16 um and M6 at 4.32 um.
if {[llength $core_srams]} {
  define_pdn_grid -name core_srams -macro -instances $core_srams -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid core_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid core_srams -layers {M4 M5}
  add_pdn_connect -grid core_srams -layers {M5 M6}
}
if {[llength $local_srams]} {
  define_pdn_grid -name local_srams -macro -instances $local_srams -voltage_domains LOCAL -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid local_srams -layers {M4 M5}
}

pdngen

# Join the fence grid's VSS to the core's
# pdngen stops the core straps short of the fence and leaves the two VSS meshes apart, so every fence VSS strap on M9 is bridged to the core straps in line with it. The two grids count their offsets from different corners, so a strap may stand a few nm off its partner.
set vss [$block findNet VSS]
set m9 [[ord::get_db_tech] findLayer M9]
set core_straps {}
set fence_straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} {
      continue
    }
    set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] >= [lindex $fence_box 1] && [$box yMax] <= [lindex $fence_box 3]} {
      lappend fence_straps $strap
    } else {
      lappend core_straps $strap
    }
  }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach strap $fence_straps {
  lassign $strap x1 y1 x2 y2
  set below ""
  set above ""
  foreach other $core_straps {
    lassign $other ox1 oy1 ox2 oy2
    if {abs($ox1 - $x1) > 4 || abs($ox2 - $x2) > 4} {
      continue
    }
    if {$oy2 <= $y1 && ($below eq "" || $oy2 > $below)} {
      set below $oy2
    }
    if {$oy1 >= $y2 && ($above eq "" || $oy1 < $above)} {
      set above $oy1
    }
  }
  if {$below ne ""} {
    odb::dbSBox_create $bridge $m9 $x1 $below $x2 $y1 STRIPE
    incr bridges
  }
  if {$above ne ""} {
    odb::dbSBox_create $bridge $m9 $x1 $y2 $x2 $above STRIPE
    incr bridges
  }
}
puts "flow: $bridges VSS bridges on M9 between the fence and the core"
if {$bridges == 0} {
  error "pdn: the fence VSS grid is not joined to the core"
}

# Write the feed points
# Each site feeds every M9 strap of its rail that runs under its pad, at a 2 um raster inside the pad, so the source matches a bump and not a point.
set pad_half_dbu [ord::microns_to_dbu [expr {$pad_um / 2.0}]]
set fp [open $build/bump_sources.toml w]
foreach rail {VDD VDD_SW VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  foreach site [lsearch -all -inline -index 0 $sites $rail] {
    lassign $site net x y
    set site_x [ord::microns_to_dbu $x]
    set site_y [ord::microns_to_dbu $y]
    set fed 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set centre [expr {($x1 + $x2) / 2}]
      if {abs($centre - $site_x) > $pad_half_dbu} {
        continue
      }
      for {set dy -$pad_half_dbu} {$dy <= $pad_half_dbu} {incr dy [ord::microns_to_dbu 2.0]} {
        set py [expr {$site_y + $dy}]
        if {$py > $y1 && $py < $y2} {
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $centre] [ord::dbu_to_microns $py]]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "pdn: no $rail strap on M9 under the bump site at $x $y"
    }
  }
  puts "flow: [llength $points] $rail feed points"
  puts $fp "sources.$rail = \[[join $points {, }]\]"
}
close $fp
set fp [open $build/bump_sites.csv w]
puts $fp "rail,x_um,y_um"
foreach site $sites {
  puts $fp [join $site ,]
}
close $fp

# Check every supply
foreach net {VDD VSS VDD_SW} {
  check_power_grid -net $net
}
save_stage pdn
