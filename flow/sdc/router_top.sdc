# Router top constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets flow_mode and leaves scan_en and test_mode free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::flow_mode]} {
  set mode $::flow_mode
} else {
  set mode func
}
set scan_free [expr {![info exists ::env(SIGNOFF_MODE)] && [info exists ::flow_mode]}]
if {$mode ni {func func_off shift}} {
  error "router_top.sdc: unknown mode $mode"
}

# Router clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
if {$mode eq "shift"} {
  set fabric_period 10000
} else {
  set fabric_period 2500
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Uncertainty and propagation
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional modes hold scan_en and test_mode at 0, shift holds both at 1, so the clamps open and the region clock gate follows scan_en.
if {!$scan_free} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
}

# Output pins of local port controller registers, each with the value that it has when its register holds value
proc controller_pins {pattern value} {
  set cells [get_cells "u_ctrl.$pattern"]
  if {[llength $cells] == 0} {
    error "router_top.sdc: no register matches u_ctrl.$pattern"
  }
  set pins {}
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin lib_pin_name] eq "QN"} {
      lappend pins [expr {1 - $value}] $pin
    } else {
      lappend pins $value $pin
    }
  }
  return $pins
}

# Local port off
# In func_off the controller sits in OFF, where these registers are constant until a power-up command. The values are those of the OFF row in the specification's controller table.
if {$mode eq "func_off"} {
  set clamp_pins [controller_pins clamp_open* 0]
  puts "router_top.sdc: [expr {[llength $clamp_pins] / 2}] clamp enable copies held closed"
  foreach {value pin} $clamp_pins {
    # Clamps closed: each copy of the clamp enable is 0, so every clamp output is 0
    set_case_analysis $value $pin
  }

  foreach {value pin} [controller_pins region_clk_en* 0] {
    # Region clock stopped: the region's clock gate passes no edge
    set_case_analysis $value $pin
  }

  foreach {value pin} [controller_pins region_rst_n* 0] {
    # Region held in reset
    set_case_analysis $value $pin
  }
}

# Ports by interface
set hop_inputs [get_ports {hop_n_rx_word* hop_e_rx_word* hop_s_rx_word* hop_w_rx_word*}]
set hop_outputs [get_ports {hop_n_tx_word* hop_e_tx_word* hop_s_tx_word* hop_w_tx_word*}]
set local_inputs [get_ports {loc_in_valid loc_in_flit* loc_out_credit loc_out_credit_vc*}]
set local_outputs [get_ports {loc_in_credit loc_in_credit_vc* loc_out_valid loc_out_flit*}]
set controller_inputs [get_ports loc_stop_ack]
set controller_outputs [get_ports {loc_ready loc_stop_req}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set strap_inputs [get_ports {node_x* node_y*}]
set test_inputs [get_ports {scan_en test_mode}]
set router_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set router_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set fabric_scan_inputs [get_ports {scan_in[10]}]
set fabric_scan_outputs [get_ports {scan_out[10]}]
set resets [get_ports {rst_n fabric_rst_n}]

# Drivers and loads
# Hop pins face a PHY's port buffer. Every other pin, and every pin in shift, sees a BUFx2 and 8 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
if {$mode ne "shift"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $hop_inputs
  set_load 4 $hop_outputs
}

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
set router_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Hop links
# The PHYs abut the block and take 376 ps of the cycle in each direction.
if {$mode eq "shift"} {
  set hop_delay 3000
} else {
  set hop_delay 376
}
set_input_delay {*}$router_outside -max $hop_delay $hop_inputs
set_input_delay {*}$router_outside -min 0 $hop_inputs
set_output_delay {*}$router_outside -max $hop_delay $hop_outputs
set_output_delay {*}$router_outside -min 0 $hop_outputs

# Local port
# Its data pins are timed only while the region is powered. The controller's own pins stay on VDD and keep the same budget in func_off.
if {$mode eq "shift"} {
  set local_delay 3000
} else {
  set local_delay 470
}
if {$mode ne "func_off"} {
  set_input_delay {*}$router_outside -max $local_delay $local_inputs
  set_input_delay {*}$router_outside -min 0 $local_inputs
  set_output_delay {*}$router_outside -max $local_delay $local_outputs
  set_output_delay {*}$router_outside -min 0 $local_outputs
}
set_input_delay {*}$router_outside -max $local_delay $controller_inputs
set_input_delay {*}$router_outside -min 0 $controller_inputs
set_output_delay {*}$router_outside -max $local_delay $controller_outputs
set_output_delay {*}$router_outside -min 0 $controller_outputs

# AHB-Lite register port
if {$mode eq "shift"} {
  set ahb_delay 3000
} else {
  set ahb_delay 1200
}
set_input_delay {*}$fabric_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Straps and test pins
# node_x and node_y change only in reset, and scan_en and test_mode are static outside shift. Each gets half a router cycle.
if {$mode eq "shift"} {
  set static_delay 3000
} else {
  set static_delay 470
}
set_input_delay {*}$router_outside -max $static_delay [concat $strap_inputs $test_inputs]
set_input_delay {*}$router_outside -min 0 [concat $strap_inputs $test_inputs]

# Test pins in the flow
# scan_en and test_mode change only between shift cycles, which are 10 ns apart, so the flow gives their paths ten router cycles for setup and keeps hold in the first. Sign-off's modes hold both by case analysis and never read this.
if {$scan_free} {
  set_multicycle_path -setup 10 -from $test_inputs
  set_multicycle_path -hold 9 -from $test_inputs
}

# Scan chains
# Chain 10 holds the fabric_clk registers and every other chain the clk registers, so no chain pin changes clock.
# In the functional modes a chain's last register still drives its scan_out pin, though only shift reads it there. Those outputs keep 100 ps of the cycle outside, so that they stay timed without a partition's chain end crossing the die in half a cycle (it missed by up to 127 ps at 470 ps, run top-cts-2).
if {$mode eq "shift"} {
  set scan_delay 3000
  set scan_out_delay 3000
} else {
  set scan_delay 470
  set scan_out_delay 100
}
set_input_delay {*}$router_outside -max $scan_delay $router_scan_inputs
set_input_delay {*}$router_outside -min 0 $router_scan_inputs
set_output_delay {*}$router_outside -max $scan_out_delay $router_scan_outputs
set_output_delay {*}$router_outside -min 0 $router_scan_outputs
set_input_delay {*}$fabric_outside -max $scan_delay $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $scan_out_delay $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# Scan inputs in the functional modes
# Sign-off's functional modes hold scan_en at 0, so every scan flop takes D and nothing reads a chain input. Setup from the chain inputs is false there, which scripts/check_scan_inputs.tcl proves on each routed level (only buffers lead to SI pins whose SE is held at 0, and SDFH ignores SI then). Hold stays timed, and the flow, which leaves scan_en free, times them all.
if {!$scan_free && $mode ne "shift"} {
  set_false_path -setup -from [concat $router_scan_inputs $fabric_scan_inputs]
}

# Resets
# rst_n and fabric_rst_n assert asynchronously into their reset synchronizers. The bound of one own-clock period keeps the assertion inside a cycle, and hold is void because the release is resampled by the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Register port crossing
# The request crosses into clk through a two-stage synchronizer. Its write flag and register index are loaded with it and held while it is raised. Its command bits start as no command when it rises, take the write data one fabric_clk cycle later and then hold until it falls. The clk side reads the fields on the fourth clk edge after its synchronizer first catches the request. With the one clk period bounded here, the command bits settle within one fabric_clk period and one clk period of the request's rise (3.44 ns at the rated clocks) and are read four clk periods after it (3.76 ns), about 0.32 ns later; they settle in time only while fabric_clk is faster than a third of clk, as the interface requires. Hold is void because no field changes while the clk side may read it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# The acknowledge and its read data cross back the same way and must settle within one fabric_clk period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
