# East and west hop port clock

# Clock pin
# clk enters on an M4 track at the middle of the pin segment, so the top's branch reaches both copies at the same point of the master.
lassign $pin_segment segment_start segment_end
set clock_y [expr {0.012 + 0.048 * round((($segment_start + $segment_end) / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.192 0.024} -force_to_die_boundary
