# Scan inputs in the functional modes

source [file join [file dirname [info script]] ../flow/lib/load.tcl]
set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "check: FAIL $message"
  }
}

# Read one corner
# Only the logic matters here, so the slow Liberty serves.
source $platform_dir/liberty_suppressions.tcl
set seq_libs {}
foreach lib [concat [corner_libs slow] $macro_libs] {
  read_liberty $lib
  if {[string match *SEQ* [file tail $lib]]} {
    lappend seq_libs $lib
  }
}
puts "check: scan inputs of $design in $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]

# Hold the test controls as the functional modes do
set held {}
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    set_case_analysis 0 [get_ports $name]
    lappend held $name
  }
}
if {[lsearch $held scan_en] < 0} {
  fail "$design has no scan_en port"
}

# Prove from Liberty that a scan flop ignores SI while SE is 0
# Each SDFH next_state is evaluated over D and SI with SE at 0, and must not change with SI.
set proven 0
foreach lib $seq_libs {
  set handle [open $lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell \(([^)]+)\)} $line -> name]} {
      set cell [expr {[string match SDFH* $name] ? $name : ""}]
      continue
    }
    if {$cell eq "" || ![regexp {next_state : "([^"]+)"} $line -> next_state]} {
      continue
    }
    set expression [string map {* && + || ! !} $next_state]
    regsub -all {\m(D|SE|SI)\M} $expression {$\1} expression
    foreach D {0 1} {
      set SE 0
      set SI 0
      set low [expr $expression]
      set SI 1
      set high [expr $expression]
      if {$low != $high} {
        fail "$cell in [file tail $lib]: next_state \"$next_state\" follows SI with SE at 0"
      }
    }
    incr proven
    set cell ""
  }
  close $handle
}
if {$proven == 0} {
  fail "no SDFH cell found in the sequential Liberty"
}
puts "check: $proven SDFH next_state functions ignore SI while SE is 0"

# Follow each scan input to its loads
# Only buffers and inverters may stand between a port and the scan inputs that it feeds. A load elsewhere is a functional use of the port.
proc is_repeater {master} {
  expr {[regexp {^(BUF|INV|HB|CKINV)} $master]}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  fail "$design has no scan_in ports"
}
set flops 0
set block_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] {
  set port [$bterm getName]
  set nets [list [$bterm getNet]]
  set reached 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      fail "$port is not connected"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[[$inst getMaster] isBlock]} {
        if {![string match {scan_in\[*\]} $pin]} {
          fail "$port reaches $name of block $master"
          continue
        }
        set enable [$inst findITerm scan_en]
        if {$enable eq "NULL" || [sta::pin_sim_logic_value [get_pins "[$inst getName]/scan_en"]] ne "0"} {
          fail "$port reaches $name, whose block's scan_en is not held at 0"
          continue
        }
        incr block_pins
        incr reached
      } elseif {[is_repeater $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/SE"]]
        if {$value ne "0"} {
          fail "$port reaches $name, whose SE is not held at 0 (logic value $value)"
          continue
        }
        incr flops
        incr reached
      } else {
        fail "$port reaches $name ($master), which is not a scan input"
      }
    }
  }
  if {$reached == 0} {
    fail "$port reaches no scan input"
  }
  puts "check: $port reaches $reached scan inputs"
}
puts "check: [llength $ports] scan inputs reach $flops scan flop SI pins and $block_pins partition scan_in pins with scan_en held at 0"

# Verdict
if {$failures} {
  puts "check: FAIL $failures faults"
  exit 1
}
puts "check: PASS scan inputs of $design"
