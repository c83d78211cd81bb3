run,level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,area um2,note
top-synth-1,router_top,synthesis,,,,,,5593,33886 standard cells and 4 register files; partitions as black boxes
top-fp-1,router_top,power grid,,,,,,,die 215.028 x 214.92 um; fence 66.10 x 43.20 um at 59.6%; all supplies pass check_power_grid
top-early-1,router_top,early sign-off,,,,,,,FAIL: sdc 22 of 30 (ports missing from the port table)
top-early-2,router_top,early sign-off,,,,,,,PARTIAL in func func_off shift; east-west partition view a stand-in
top-early-3,router_top,early sign-off,,,,,,,PARTIAL with no partition views (the CI case)
top-gp-1,router_top,global placement,,,,,,,session ended without a message in the timing-driven pass
top-gp-2,router_top,global placement,-806,,,,,,ideal clocks and no repair; east-west partition view a stand-in
top-place-1,router_top,repair,,,,,,,DPL-0036: 320 link port buffers with no row under them
top-place-2,router_top,repair,-607,-2216032,,,,,DPL-0033: 24 cells outside the fence after repair; east-west partition view a stand-in
