# Force and seed lists for the routed top

read_db $::env(ODB)
set block [ord::get_db_block]
set switched_rail VDD_SW
puts "check: read $::env(ODB), [llength [$block getInsts]] instances"

# Find the rail of every cell
set rail_of [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      dict set rail_of [$inst getName] [[$iterm getNet] getName]
    }
  }
}
proc on_switched_rail {inst} {
  global rail_of switched_rail
  return [expr {[dict exists $rail_of [$inst getName]] && [dict get $rail_of [$inst getName]] eq $switched_rail}]
}

# Name a net as the written netlist does
# A bus bit keeps its index, and any other name with special characters is an escaped identifier without the database's backslashes.
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $name]} {
    return $name
  }
  return "\\[string map {\\ {}} $name] "
}

# List every net that leaves the switched rail
# A net leaves when a cell on the rail drives it and a cell on another rail, or an output pin, reads it.
set forced {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driven 0
  set leaves 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set leaves 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [on_switched_rail [$iterm getInst]]} {
      set driven 1
    } elseif {[$iterm isInputSignal] && ![on_switched_rail [$iterm getInst]]} {
      set leaves 1
    }
  }
  if {$driven && $leaves} {
    lappend forced [$net getName]
  }
}
if {![llength $forced]} {
  puts "check: no net leaves $switched_rail"
  exit 1
}

# Write the tasks that force and check them
set include [open $::env(FORCE_OUT) w]
puts $include "// Nets leaving $switched_rail forced unknown, written by scripts/xcheck_region_nets.tcl from $::env(ODB)\n"
puts $include "  task automatic force_region();"
foreach name $forced {
  puts $include "    force dut.[verilog_name $name] = 'x;"
}
puts $include "  endtask\n"
puts $include "  // Report a forced net that does not read unknown"
puts $include "  task automatic check_region_forced();"
foreach name $forced {
  puts $include "    if (dut.[verilog_name $name] !== 'x) error(\"[string map {\\ {}} $name] is not unknown\");"
}
puts $include "  endtask"
close $include
puts "check: [llength $forced] nets leave $switched_rail, forced unknown in $::env(FORCE_OUT)"

# List the allocator flags that have no reset
# alloc_input leaves its ready, head drop and target registers without a reset, and the reset clears them only through their next-state logic. In the gate netlist that logic reads the flags themselves, so an unknown start never clears in four-state simulation, and the bench gives these flops a random value once the reset has cleared the rest.
set seeded {}
set registers [dict create ready 0 head_drop 0 target 0]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_alloc\.g_input\[[0-9]+\]\.u_input\.(ready|head_drop|target)\[[0-9]+\]} $plain -> register]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[on_switched_rail $inst] || ![regexp {^(SDFH|DFFHQN)x} $master]} {
    puts "check: $plain is a $master in the region or without a QN model, not an always-on flop to seed"
    exit 1
  }
  dict incr registers $register
  lappend seeded [$inst getName]
}
dict for {register count} $registers {
  if {!$count} {
    puts "check: no flop of the allocator register $register found"
    exit 1
  }
}

# Write the tasks that seed and check them
set include [open $::env(SEED_OUT) w]
puts $include "// Allocator flags without reset, written by scripts/xcheck_region_nets.tcl from $::env(ODB)\n"
puts $include "  task seed_flags();"
foreach name $seeded {
  puts $include "    dut.[verilog_name $name].IQN = \$random(flag_seed);"
}
puts $include "  endtask\n"
puts $include "  // Report a seeded flop that the reset left unknown"
puts $include "  task automatic check_flags_known();"
foreach name $seeded {
  puts $include "    if (\$isunknown(dut.[verilog_name $name].IQN)) error(\"[string map {\\ {}} $name] is unknown after reset\");"
}
puts $include "  endtask"
close $include
puts "check: [llength $seeded] allocator flags without reset ([join [dict values $registers] " "] of [join [dict keys $registers] ", "]) listed for seeding in $::env(SEED_OUT)"
