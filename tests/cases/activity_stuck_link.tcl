# North link bit tied to its neighbour for the activity run

read_db $::env(ODB)
set block [ord::get_db_block]

# Move the loads of hop_n_rx_word[0] onto bit 1
# Every word from the north neighbour then fails its CRC, so the north link never comes up.
set stuck [$block findNet {hop_n_rx_word[0]}]
set driver [$block findNet {hop_n_rx_word[1]}]
if {$stuck eq "NULL" || $driver eq "NULL"} {
  error "case: no hop_n_rx_word nets"
}
$stuck setDoNotTouch 0
$driver setDoNotTouch 0
foreach iterm [$stuck getITerms] {
  $iterm disconnect
  $iterm connect $driver
  puts "case: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to hop_n_rx_word\[1\]"
}

write_db $::env(BAD_ODB)
puts "case: wrote $::env(BAD_ODB)"
