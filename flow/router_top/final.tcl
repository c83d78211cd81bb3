# Router top fill, final views and GDS

source [file join [file dirname [info script]] ../lib/load.tcl]
# The last ECO round's database, the clock-only round; a development run may name another
set last_stage eco3
if {[info exists ::env(ECO_LAST)]} {
  set last_stage $::env(ECO_LAST)
}
open_stage $last_stage
source $build/floorplan_shapes.tcl
set block [ord::get_db_block]
source [file join [file dirname [info script]] fence.tcl]

# Swap Vt on the paths that still miss setup
# Each ECO round's reroute moves the allocator's paths from the partitions' credit flags: in rel-5 the second round's repair and swap read +12.3 ps in sign-off's func mode, and sign-off read -4.3 ps at u_hop_w/sw_credit_vc[2] into u_alloc.g_input[3].u_input.ready[3] after the reroute. A faster flavour keeps the routed wires valid (final_vt_swap in eco_steps.tcl), so setup is judged here on the last round's extraction in sign-off's func mode and kept final_swap_margin_ps clear (setup.tcl), and hold in the flow's own mode, which leaves scan_en free and so also times the shift paths.
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $build/$last_stage.spef
}
set ::clock_tree_built 1
source $root/flow/lib/eco_steps.tcl
set signoff_func {
  set ::env(SIGNOFF_MODE) func
  read_constraints
}
set flow_own {
  unset -nocomplain ::env(SIGNOFF_MODE)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  read_constraints
}
final_vt_swap $final_swap_margin_ps 8.0 $signoff_func $flow_own
uplevel #0 $flow_own

# Swap Vt on the drivers of pins over their slew limit
# No stage after the second ECO round repairs slew, and its reroute can leave a pin just over the limit: in rel-16 the reset synchronizer's two RESETN pins read 0.3241 ns against 0.32 at SS, at the end of about 160 um of wire from wire5061 (BUFx6f_ASAP7_75t_L), one of two repair buffers that legalization had put 45 um off the line from rst_n to the synchronizer. The driver of each such pin goes one flavour faster (RVT to LVT, LVT to SLVT), which keeps its footprint and the routed wires, while its output keeps hold_margin_ps of hold; on rel-16's final database wire5061 in SLVT gave 0.3176 ns. A pin that no swap brings under its limit is named and left to sign-off.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    }
  }
  return [lsort -unique $pins]
}
proc db_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc final_slew_swap {hold_margin_ps} {
  set faster {R L L SL}
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set iterm [db_iterm $name]
      if {$iterm eq "NULL"} {
        puts "flow: slew: $name is not an instance pin and is left"
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "flow: slew: $name has no driving instance and is left"
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
        puts "flow: slew: $name is driven by [$inst getName] ($master), which has no faster flavour"
        continue
      }
      set hold [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_min]
      if {$hold ne "" && $hold ne "INF" && $hold < $hold_margin_ps} {
        puts [format "flow: slew: %s is driven by %s, kept for %.1f ps of hold" $name [$inst getName] $hold]
        continue
      }
      dict set drivers $inst "$base[dict get $faster $vt]"
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {inst master} $drivers {
      puts "flow: slew: [$inst getName] [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
  }
  set left [llength [slew_violators]]
  puts "flow: $swapped Vt swaps for slew, $left pins over their slew limit"
  return $swapped
}
final_slew_swap 8.0

# Remove supply vias between M7 and M8 that their straps do not enclose
# pdngen put one via row at the end of a core M8 strap that the fence cuts, over a fence M7 strap it barely overlaps, and the M7 straps over the partitions copy via rows that reach past their ends. Each such via breaks V7.AUX.1 (150 markers at the fence's west edge in the sign-off of top-route-6), and the straps keep their other vias.
proc boxes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
proc enclosed {box boxes} {
  foreach outer $boxes {
    lassign $outer x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set loose {}
foreach name {VDD VSS VDD_SW} {
  set net [$block findNet $name]
  set m7 [boxes_on $net M7]
  set m8 [boxes_on $net M8]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M7"} {
        continue
      }
      if {![enclosed $box $m7] || ![enclosed $box $m8]} {
        lappend loose $box
      }
    }
  }
}
set removed [llength $loose]
foreach box $loose {
  odb::dbSBox_destroy $box
}
if {$removed > 100} {
  error "$removed supply vias between M7 and M8 lie outside their straps"
}
puts "flow: removed $removed supply vias between M7 and M8 that their straps do not enclose"

# Fill the empty sites in every flavour
# Decap cells are left out, because they can break spacing to wires that are already routed.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# Put the fill in the fence on VDD_SW
# global_connect gives every cell VDD, so each cell that lies in the fence is connected to VDD_SW again.
set switched [$block findNet VDD_SW]
set fence_group [lindex [[$block findRegion $region_name] getGroups] 0]
lassign $fence x1 y1 x2 y2
set fence_box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [lindex $fence_box 0] && [$box yMin] >= [lindex $fence_box 1] \
    && [$box xMax] <= [lindex $fence_box 2] && [$box yMax] <= [lindex $fence_box 3]}]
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
check_placement -verbose

# Name every fenced cell into the region's scope
# Clock, hold, slew and port buffers that the flow joined to the fence carry no u_local name, and the power intent puts a cell in its domain by name. Tap and fill cells are not in the group and keep their names.
set renamed 0
foreach inst [$fence_group getInsts] {
  set name [$inst getName]
  if {![string match "${region_scope}.*" $name]} {
    if {![$inst rename "${region_scope}.$name"]} {
      error "cannot rename fenced cell $name into ${region_scope}"
    }
    incr renamed
  }
}
puts "flow: $renamed fenced cells renamed into ${region_scope}"

# Write the database, DEF and netlist
save_stage final
write_def $build/final.def
write_verilog $build/final.v
puts "flow: wrote $build/final.def and $build/final.v"

# Make a layer technology for the stream
# KLayout reads LEF paths relative to the DEF's folder, so the file is written beside the DEF.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build >@ stdout 2>@ stderr

# Stream the GDS with the partitions merged
# The register files have an abstract only and stay empty cells, which the merge must allow.
set layouts {}
foreach vt $vt_tags {
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach name $partition_names {
  set layout $root/build/$name/final.gds
  if {![file exists $layout]} {
    error "no GDS of partition $name at $layout"
  }
  lappend layouts $layout
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=$build/final.def \
  -rd in_files=[join $layouts " "] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "flow: wrote $build/final.gds"

# Extract the routed wires for the hand-off views and flat timing
# This comes after the database is saved, because the extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
puts "flow: wrote $build/final.spef"
