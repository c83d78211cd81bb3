# Landing checks on a placed database

source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $::env(ODB)
set block [ord::get_db_block]
set_parasitics
set failures 0

# Constraints that match nothing
# OpenSTA only warns about a name it can't find, so the warnings of read_sdc are counted here.
if {[catch {tee -variable sdc_log { read_constraints }} message]} {
  puts "ci: reading the SDC failed: $message"
  incr failures
}
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]
puts "ci: $unmatched constraint names match nothing"
if {$unmatched} {
  incr failures
}

# Unconstrained endpoints
tee -variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count]} {
  set unconstrained $count
}
puts "ci: $unconstrained unconstrained endpoints"
if {$unconstrained} {
  incr failures
}

# Macros
# Each must be fixed, inside the core, on the manufacturing grid, in a kit orientation without a quarter turn, and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x1 core_y1 core_x2 core_y2
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend problems "outside the core"
  }
  if {$x1 % $grid || $y1 % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && min($x2, [$other_box xMax]) > max($x1, [$other_box xMin]) && min($y2, [$other_box yMax]) > max($y1, [$other_box yMin])} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "ci: macro $name: [join $problems {, }]"
    incr illegal
  }
}
puts "ci: [llength $macros] macros, $illegal illegal"
if {$illegal} {
  incr failures
}

# Supplies
# Every supply pin of every instance must be on a net of its kind, and each net must form one grid.
# Cells are not yet on rows after global placement, so the grid is checked as in floorplanning.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: $net grid: $message"
    incr open_supplies
  }
}
puts "ci: $open_supplies unconnected supplies"
if {$open_supplies} {
  incr failures
}

puts "ci: $failures checks failed"
if {$failures} {
  exit 1
}
