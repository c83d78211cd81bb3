# Global placement

source [file join [file dirname [info script]] load.tcl]
open_stage pdn
set block [ord::get_db_block]
set_parasitics
read_constraints
set_dont_use $dont_use

# Place
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Stitch scan chains by location
# Flops are taken along bands of 5 um, in alternate directions, and the order is cut into equal chains.
# SDFH has only QN, so every stage inverts, which shift tests must allow for.
set band [ord::microns_to_dbu 5.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set flop [lindex $member 2]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  # Move the port off its tie cell and onto the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  puts "flow: scan chain $chain has [llength $members] flops"
}

# Connect supplies of new cells
global_connect

save_stage global_place
