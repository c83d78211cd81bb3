# Fill, final database and GDS

source [file join [file dirname [info script]] load.tcl]
open_stage eco3
set block [ord::get_db_block]

# Swap Vt on the paths that still miss setup
# The last ECO round's reroute can leave a few ps of setup, which another reroute would only move (final_vt_swap in eco_steps.tcl).
foreach corner $corners {
  read_spef -corner $corner $build/eco3.spef
}
set ::clock_tree_built 1
read_constraints
source $root/flow/lib/eco_steps.tcl
final_vt_swap 0.0 8.0 {} {}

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
