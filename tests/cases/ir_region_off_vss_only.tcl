# Region macro on VSS alone for the region-off IR check

read_db $::env(ODB)
set block [ord::get_db_block]

# Take one region macro off VDD_SW
# It stays in the fence and on VSS, so with the region off it would still draw its current from VSS.
set macro [$block findInst u_local.u_eject.u_memory_high.u_macro]
set removed 0
foreach iterm [$macro getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD_SW"} {
    $iterm disconnect
    incr removed
  }
}
puts "case: [$macro getName] taken off VDD_SW at $removed pins"

write_db $::env(BAD_ODB)
puts "case: wrote $::env(BAD_ODB)"
