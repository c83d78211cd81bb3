# Router top placement picture

source [file join [file dirname [info script]] ../lib/load.tcl]
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
open_stage $stage
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/*" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -resolution 0.3 $build/$stage.png
puts "flow: wrote $build/$stage.png"
