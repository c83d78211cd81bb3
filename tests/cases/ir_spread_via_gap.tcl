# Supply vias missing over the south partition

read_db $::env(ODB)
set block [ord::get_db_block]
set partition [$block findInst u_hop_s]
set box [$partition getBBox]
set band_end [expr {[$box xMin] + [ord::microns_to_dbu 40.0]}]

# Remove the M6 to M7 vias over the west 40 um of the partition
# The partition's pins there then reach the grid only along M6, from the east.
foreach rail {VDD VSS} {
  set removed 0
  foreach wire [[$block findNet $rail] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      lassign [$shape getViaXY] x y
      if {$x >= [$box xMin] && $x <= $band_end && $y >= [$box yMin] && $y <= [$box yMax]} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  puts "case: removed $removed $rail vias from M6 to M7 over the west end of [$partition getName]"
}

write_db $::env(BAD_ODB)
puts "case: wrote $::env(BAD_ODB)"
