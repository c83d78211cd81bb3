# Fill, final database and GDS

source [file join [file dirname [info script]] load.tcl]
open_stage eco3
set block [ord::get_db_block]

# Swap Vt on the paths that still miss setup
# The second ECO round's reroute can leave a few ps of setup, which another reroute would only move. A faster flavour keeps the cell's footprint and pins, so the routed wires and their extraction stay valid. A cell or register is swapped only while its output keeps 8 ps of hold.
foreach corner $corners {
  read_spef -corner $corner $build/eco3.spef
}
set ::clock_tree_built 1
read_constraints
set faster {R L L SL}
set swapped 0
for {set round 0} {$round < 10 && [sta::worst_slack -corner slow -max] < 0} {incr round} {
  # Collect the output pins first, because a hold query below invalidates the paths
  # The capturing register counts too, through its output, since a faster flavour has a shorter setup time.
  set outputs {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $endpoint]} {
      foreach pin [get_pins -quiet -of_objects $endpoint -filter "direction == output"] {
        dict set outputs [get_full_name $pin] $pin
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] $pin
      }
    }
  }
  set candidates {}
  dict for {name pin} $outputs {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [lsearch -exact $candidates $inst] >= 0} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base vt]} {
      continue
    }
    if {[get_property $pin slack_min] < 8.0} {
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
puts [format "flow: %d Vt swaps, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $swapped [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# Fill the empty sites in every flavour
# The placer fills beside each cell with its own implant. Decap cells are left out, because they can break spacing to wires that are already routed.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and the DEF
save_stage final
write_def $build/final.def
puts "flow: wrote $build/final.def"

# Make a layer technology for the stream
# KLayout reads LEF paths relative to the DEF's folder, so the file is written beside the DEF.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build >@ stdout 2>@ stderr

# Stream the GDS
# The register files have an abstract only and stay empty cells, which the merge must allow.
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=$build/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "flow: wrote $build/final.gds"
