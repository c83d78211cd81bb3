# North and south hop port clock

# Clock pin
# clk enters on an M5 track at the middle of the pin segment, so the top's branch reaches both copies at the same point of the master.
lassign $pin_segment segment_start segment_end
set clock_x [expr {0.012 + 0.048 * round((($segment_start + $segment_end) / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
