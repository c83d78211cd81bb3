# Outlines of a stage database for a layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* [$master getName]]} {
    set kind flop
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "flow: wrote $::env(BOXES)"
