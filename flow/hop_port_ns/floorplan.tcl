# North and south hop port floorplan

# Die
# The core keeps two rows from each edge, so that the outer rails and their vias stay inside the die.
lassign $die_size width height
set margin 0.54
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the register files
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
set vc_memories [macros_of fakeregfile_128x64]
set replay_memories [macros_of fakeregfile_64x64]

# Place each pair back to back on the inner edge
# Macro origins sit on multiples of 48 nm, which puts their M4 pins on M4 tracks.
# The west macro of a pair keeps R0 with its pins facing west, and the east one is mirrored to face east.
# The VC buffer pair stands west of the pin segment and the replay pair east of it, each with logic on both sides.
lassign $pin_segment segment_start segment_end
set macro_width 8.36
set macro_y [expr {0.048 * ceil($margin / 0.048)}]
set vc_x 24.192
set replay_x 103.68
foreach name $vc_memories x [list $vc_x [expr {$vc_x + $macro_width}]] orient {R0 MY} {
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orient -exact
}
foreach name $replay_memories x [list $replay_x [expr {$replay_x + $macro_width}]] orient {R0 MY} {
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orient -exact
}

# Keep room for hold buffers on the pin side of each macro
# The blockage is soft, so global placement leaves the strip free and the legalizer can still put repair and hold buffers there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu $hold_keepout_um]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $strip}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $strip}]
  }
  set keepout [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $keepout setSoft
}

# Spread the link words along the outer edge
# The PHY abuts the whole edge. Bit i of the received and of the sent word stand side by side, in bit order from the west end, on M5 tracks.
set link_pitch [expr {($width - 2.0) / 320}]
for {set bit 0} {$bit < 160} {incr bit} {
  foreach name [list "link_rx_word\[$bit\]" "link_tx_word\[$bit\]"] slot [list [expr {2 * $bit}] [expr {2 * $bit + 1}]] {
    set along [expr {1.0 + ($slot + 0.5) * $link_pitch}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $along $height] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Pins
# Switch-side, reset, scan and node pins share the segment on the inner edge around the clock pin.
source $root/flow/$design/clock.tcl
set segment_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne "clk" && ![string match link_* $name]} {
    lappend segment_pins $name
  }
}
set_io_pin_constraint -pin_names $segment_pins -region $inner_edge:$segment_start-$segment_end
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
