# Hop port partition constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets flow_mode and leaves scan_en free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::flow_mode]} {
  set mode $::flow_mode
} else {
  set mode func
}
set scan_free [info exists ::flow_mode]

# Router clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# Held at 0 in the functional mode and at 1 in shift, so that each mode times only its own paths.
if {!$scan_free && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {!$scan_free && $mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Ports by interface
set link_inputs [get_ports link_rx_word*]
set link_outputs [get_ports link_tx_word*]
set switch_inputs [get_ports {rst_n node_x* node_y* sw_grant_* sw_out_* scan_in*}]
set scan_enable [get_ports scan_en]
set switch_outputs [get_ports {sw_notice_* sw_in_* sw_skid_credit stat_* scan_out*}]
set credit_outputs [get_ports {sw_credit_valid sw_credit_vc* sw_restart}]

# Drivers and loads
# Link pins see the top's port buffer. Switch-side pins see a top register and about 40 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $switch_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_enable
set_load 4 $link_outputs
set_load 8 $switch_outputs
# The credit flags see 15 to 19 fF at the top (the routed top of the release run rel-2), where they cross about 50 um of channel to the allocator. The restart notice sw_restart takes the same load and budget.
set_load 20 $credit_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register files
# Their Liberty is a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link interface
# The PHY takes 376 ps of the period, and the top's port buffer and pin wire 20 ps more.
if {$mode eq "func"} {
  set link_delay 396
} else {
  set link_delay 3000
}
set_input_delay {*}$outside -max $link_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Switch-side interface
# Every such path runs register to register across the boundary. The partition keeps 40% of the period on each side, and the top's wire and logic get the rest.
if {$mode eq "func"} {
  set switch_delay [expr {round(0.6 * $period)}]
} else {
  set switch_delay 3000
}
set_input_delay {*}$outside -max $switch_delay $switch_inputs
set_input_delay {*}$outside -min 0 $switch_inputs
set_output_delay {*}$outside -max $switch_delay $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# Credit flags and the restart notice
# They start the top's longest paths, 12 to 16 gates through the allocator into its ready flags and credit counters, which set the top's worst setup slack in rel-13, rel-15 and rel-16. The partition keeps 30% of the period for them, so that the top's logic gets the rest. A looser budget is not binding: on rel-13's routed hop_port_ew at SS (its extraction and propagated clocks), the credit flags met 35% and sw_restart 40% with 34 to 48 ps to spare, each output path kept an RVT inverter and a BUFx2 port buffer, and the top's paths from sw_restart missed setup by 4.6 ps (rel-15) and 2.6 ps (rel-16).
if {$mode eq "func"} {
  set credit_delay [expr {round(0.70 * $period)}]
} else {
  set credit_delay 3000
}
set_output_delay {*}$outside -max $credit_delay $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Scan enable
# It comes from a top register like the switch-side inputs and has the same budget.
set_input_delay {*}$outside -max $switch_delay $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable

# Scan enable in the flow
# scan_en changes only between shift cycles, which are 10 ns apart, so the flow gives its setup ten router cycles and keeps hold in the first.
if {$scan_free} {
  set_multicycle_path -setup 10 -from $scan_enable
  set_multicycle_path -hold 9 -from $scan_enable
}
