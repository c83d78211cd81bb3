# Scan input faults for the scan input check

read_db $::env(ODB)
set block [ord::get_db_block]
proc first_scan_load {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      set net [[$inst findITerm Y] getNet]
      break
    }
  }
}

# Feed a functional input from scan_in[0]
# The D pin of the flop after the chain's first one moves onto the port's net.
set head [first_scan_load {scan_in[0]}]
set next ""
foreach iterm [[[$head findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [$iterm getInst]
  }
}
[$next findITerm D] disconnect
[$next findITerm D] connect [[$block findBTerm {scan_in[0]}] getNet]
puts "case: [$next getName]/D on scan_in\[0\]"

# Enable the first flop of chain 1 from rst_n
set flop [first_scan_load {scan_in[1]}]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm rst_n] getNet]
puts "case: [$flop getName]/SE on rst_n"

write_db $::env(BAD_ODB)
puts "case: wrote $::env(BAD_ODB)"
