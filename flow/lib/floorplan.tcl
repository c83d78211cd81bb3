# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_verilog $build/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Size the die and place macros and pins
source $root/flow/$design/floorplan.tcl

# Cut rows at macros and insert taps
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# Swap flops for their scan twins
# Placement and repair then see the larger scan flop and its select path. SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> plain vt]} {
    continue
  }
  if {[lsearch -exact $scan_exceptions [$inst getName]] >= 0} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# Open clock gates to scan enable
# clockgate ties SE low. In shift the gates must pass the clock, so SE joins scan_en and the tie cells go.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "flow: $opened clock gates opened to scan_en"

save_stage floorplan
