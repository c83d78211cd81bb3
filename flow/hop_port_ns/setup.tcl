# North and south hop port settings

set top hop_port_ns
set sdc_file $root/flow/sdc/hop_port.sdc

# Synthesis
# ABC aims below the 941 ps period to leave room for wires, clock-to-output, setup and uncertainty.
set abc_delay_ps 760
set abc_load_ff 2

# Placement
set place_density 0.62
set setup_margin_ps 10

# Utilization of the partition rectangle at placement
# The final layout must land at 54%, and the clock tree, hold buffers and repair after placement add about 10% of cell area.
set final_utilization 0.54
set growth_after_place 0.10

# Scan
set scan_chains 2
set scan_exceptions {}

# Floorplan
# The pin segment lies on the inner edge, in um from its west end, and faces the crossbar from both copies.
# The north-south copy is wider than the east-west one (49.68 by 153.36 um). At 153.36 um its final layout stood at 54.2% (4010 of 7401 um2 of core, run rel-13), above the 54% target, with 93 more clock-gate copies (420 against 327) and 34 um2 more hold buffers than the east-west copy. 154.656 um is a multiple of the 54 nm site and the 48 nm pin pitch, and holds the same cell area at 53.7%.
set die_size {154.656 49.68}
set outer_edge top
set inner_edge bottom
set pin_segment {62.0 92.0}
set macro_halo_um 2.0
set hold_keepout_um 4.0
