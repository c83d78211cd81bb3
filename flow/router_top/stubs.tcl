# Partition stubs and top sources

set root [file normalize [file join [file dirname [info script]] ../..]]
set build $root/build/router_top
file mkdir $build/stubs
yosys -import
package require json

# Read the design description
set source_json $root/designs/router_top.json
if {[info exists ::env(DESIGN_JSON)]} {
  set source_json $::env(DESIGN_JSON)
}
set handle [open $source_json]
set description [json::json2dict [read $handle]]
close $handle

# Drop the partition RTL from the top's sources
# The wrappers and hop_port are read as black boxes, and the register file models give way to the macros' Liberty. Units that the top shares with the partitions, such as vc_input_buffer, stay.
set wrappers {hop_port_ns hop_port_ew hop_port}
set kept {}
set partition_files {}
foreach path [dict get $description files] {
  if {[file rootname [file tail $path]] in $wrappers} {
    lappend partition_files [file join $root $path]
  } elseif {[string match fakeregfile_* [file rootname [file tail $path]]]} {
    continue
  } else {
    lappend kept "\"$path\""
  }
}
set handle [open $build/synth.json w]
puts $handle "\{\"top\": \"router_top\", \"files\": \[[join $kept {, }]\], \"inc\": null\}"
close $handle
puts "stubs: [llength $kept] top sources, [llength $partition_files] partition files left out"

# Write each wrapper's interface as a black box
foreach name {hop_port_ns hop_port_ew} {
  design -reset
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib] {
    read_liberty -lib $lib
  }
  set files {}
  foreach path [dict get $description files] {
    lappend files [file join $root $path]
  }
  read_slang --top $name {*}$files
  hierarchy -top $name
  blackbox $name
  write_verilog -blackboxes $build/stubs/all.v
  set handle [open $build/stubs/all.v]
  set text [read $handle]
  close $handle
  if {![regexp "\\(\\*\[^\n\]*\\*\\)\\s*module $name\\(.*?endmodule|module $name\\(.*?endmodule" $text stub]} {
    error "stubs: no interface written for $name"
  }
  set handle [open $build/stubs/$name.v w]
  puts $handle $stub
  close $handle
  puts "stubs: wrote $build/stubs/$name.v"
}
