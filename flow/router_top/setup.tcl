# Router top settings

set top router_top
set sdc_file $root/flow/sdc/router_top.sdc
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}

# Partitions and their views
# The south copy is mirrored about its pin edge (MX), which keeps its M3 and M5 pins on the top's tracks: turned by 180 degrees, its M3 pins fell between tracks, where the router found no access point (DRT-0073). Mirrored, its switch pins still lie east of the VDD_SW region.
# The west copy is turned by 180 degrees. Mirrored (MY), its switch pins faced the W-S channel, which then carried them beside the strip's pins and overflowed global routing by 21,194 (run top-cts-2). Its pins are on M4 alone, so a turned copy has an offset that puts them all on track.
set partitions {
  u_hop_n {hop_port_ns R0 north}
  u_hop_e {hop_port_ew R0 east}
  u_hop_s {hop_port_ns MX south}
  u_hop_w {hop_port_ew R180 west}
}
set partition_names {hop_port_ns hop_port_ew}
set views $root/build/router_top/views
if {[info exists ::env(TOP_VIEWS)]} {
  set views $::env(TOP_VIEWS)
}
proc partition_lefs {} {
  global views partition_names
  set lefs {}
  foreach name $partition_names {
    lappend lefs $views/$name.lef
  }
  return $lefs
}
proc partition_libs {corner} {
  global views partition_names
  set libs {}
  foreach name $partition_names {
    lappend libs $views/${name}_$corner.lib
  }
  return $libs
}

# Partition views join the kit's in every OpenROAD stage
# Liberty follows the corner, so the kit's corner_libs is wrapped. Synthesis reads the slow view on its own below.
if {[info commands yosys] eq ""} {
  lappend macro_lefs {*}[partition_lefs]
  if {[info commands kit_corner_libs] eq ""} {
    rename corner_libs kit_corner_libs
    proc corner_libs {corner} {
      return [concat [kit_corner_libs $corner] [partition_libs $corner]]
    }
  }
}

# Synthesis
# The partitions enter as black boxes from their slow views. Before they are placed, the interface stubs written from their RTL stand in.
set abc_delay_ps 760
set abc_load_ff 2
if {[info commands yosys] ne ""} {
  foreach lib [partition_libs slow] name $partition_names {
    if {[file exists $lib]} {
      yosys read_liberty -lib $lib
    } else {
      puts "setup: no view of $name, using its interface stub"
      yosys read_verilog -lib $build/stubs/$name.v
    }
  }
}

# Floorplan
set channel_um 12.0
# The strip is the height below W. A turned W has every M4 pin on track only at 1.08 um plus a multiple of 2.16 um, and 7.56 is the nearest to the strip's 6.48 um that leaves the W-N channel open.
set strip_um 7.56
# Each partition stands this far in from the die edge that its link pins face. The strip holds one port buffer opposite each of the 320 link pins and the link inputs' hold buffers, and 2.16 um keeps the rows and the M4 and M5 tracks of the partitions where they were.
set port_strip_um 2.16
set region_util 0.60

# Growth of the region's cells after synthesis
# Scan, the region's clock tree and repair took the fence from 60% to 66.6% in run top-cts-1, and the ECO after routing added 197 cells, which took a fence sized for 12% to 60.05% (run top-route-2). A fence sized for 14% ended at 59.4% in rel-16 and 60.4% in rel-17, a growth of 12.9% and 14.8%, so the fence allows 17%.
set region_growth 0.17
set region_name local_region
set region_scope u_local
set region_module local_port
set clamp_pattern {^u_iso_}
set clamp_band_um 2.16
set macro_gap_um 6.48
set macro_halo_um 1.08

# Clock tree
# Every register and register file clock pin in the hierarchy is built to one target arrival at the slow corner. The target is where the two hop_port_ew branches arrive undelayed: each branch ends in a buffer at its partition's pin, and with the register and controller heads kept at the mouth (cts.tcl) the tree stage of development run top-route-17 put u_hop_w's registers' mean at 499.5 ps and u_hop_e's at 509.9 ps, since hop_port_ew's own tree is 23 ps later than hop_port_ns's. Every other branch is delayed to meet them, the pin buffers' size then aligns the middle of each partition's clock sinks with the latest partition's, and whole delay buffers move the partitions against the top's own sinks until the flat ends lie within flat_skew_goal_ps (partition_clock.tcl). At 500 ps (rel-3) u_hop_e's registers already reached their mean 17 ps after the target, undelayed; at 515 ps (rel-4), with the heads dragged off the mouth by the tree builder and the clock wires largely on M2 and M3, the routed tree came about 30 ps later than the tree stage and flat insertion read 596.0 ps against 595. The timing ECO brings the partitions to the routed mean again (partition_clock.tcl).
set clock_target_ps 505.0
# Sizes that the buffer at a partition's clock pin may take to trim its branch, and the most slew that it may leave at the pin at SS. At BUFx12f the routed pins of rel-4 read 17.9 to 37.2 ps of slew.
set pin_buffer_masters {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set pin_slew_limit_ps 50.0
# Flat skew that the branch ends are aligned to, at the tree stage and in the timing ECO, and the room that partition delay leaves below the insertion limit
# The specification allows 100 ps, and the tree is built to 90 ps so that a rebuild stays inside the limit. The goal lies 10 ps below that for what the ECO's own measure misses: flat timing reads a partition's tree a few ps later than its view, and the second ECO round reroutes the branches again.
set flat_skew_goal_ps 80.0
# A branch move lands off its estimate when its routed pin arrival lies further than this from it: a quarter of a delay buffer's step. On rel-9's first-round database, the estimates with the head drivers renamed came within 3.3 ps of the routed moves (partition_clock.tcl).
set clock_move_tolerance_ps 6.0
set flat_insertion_guard_ps 20.0
# The top's own branches are delayed at their heads only while their latest register stays within this much of the target.
set clock_late_ps 25.0
# A leaf of the top's own trees whose registers reach their clock more than this before the target gets delay buffers. The local port's input registers sat on early leaves 90 ps before the mean (run top-route-2), against a port register limit of 47 ps.
set leaf_tolerance_ps 15.0
# A register on a port path that reaches its clock more than this before the mean of all registers gets delay buffers in the ECO. Sign-off allows 47 ps, and this window, wider than the leaf tolerance, leaves alone the 143 port registers that top-route-7 held between 15 and 30 ps early.
set port_tolerance_ps 25.0
# An input whose farthest load lies more than this from its pin gets a buffer at the pin in the ECO.
set port_load_limit_um 60.0
# A register whose setup slack in sign-off's functional mode stays under this after the ECO's setup repair is swapped to its SLVT flavour. The margin covers what the reroute moves such paths.
set setup_swap_margin_ps 15.0
# The final stage swaps Vt on the paths under this much setup in sign-off's func mode, on the last round's extraction, which gave sign-off's figure in rel-9 (+0.3 ps in both after 35 swaps). The specification's margin goal for the top is 10 ps; with the skew step, development run top-eco-skew-3 ended its last round at +7.1 ps with no swap at a margin of 5 ps.
set final_swap_margin_ps 12.0
set port_pin_buffer BUFx4_ASAP7_75t_R
# Useful skew in each timing ECO round (skew_capture_registers in leaf_delay.tcl): a register whose setup slack at SS in sign-off's func mode lies under capture_skew_slack_ps after the round's setup repair gets a later clock where, taken capture_skew_step_ps later (a BUFx4 in front of a group of clock pins, as assumed for the choice and reported as measured), the paths that it launches keep capture_skew_q_margin_ps and its data pin keeps capture_skew_hold_ps of hold.
set capture_skew_slack_ps 20.0
# The step is as measured in the first round of development run top-eco-skew-3, where 26 groups of one to three registers took 36.7 to 39.0 ps each behind their BUFx4; chosen there on an assumed 25 ps, 14 of their registers came up to 10.3 ps past the top's latest sink.
set capture_skew_step_ps 40.0
set capture_skew_q_margin_ps 20.0
set capture_skew_hold_ps 10.0

# Power grid
set bump_pitch_um 50.0
set pad_um 16.0
# Seven strap pairs fit in a bump pitch on M8 and M9, so that a VDD site and the VSS site half a pitch away each lie on a strap of their own rail. At a 10 um pitch the region's two VDD_SW sites spread 19 mA each through one strap apiece, and VDD_SW dropped 3.40% (run top-route-2).
set strap_pitch_um 7.142

# Placement
set place_density 0.60
set setup_margin_ps 10
# Repair before routing keeps this much slew and capacitance in hand (percent of the limits), since routing and the ECO add to both.
set slew_margin_pct 20
set hold_margin_ps 10

# Timing floors for detailed routing
# They are judged in the functional mode. Global routing of top-route-3 read -225.0 ps of setup and -61.3 ps of hold there, with no overflow: paths from the allocator's credit flags, the clamp enables and the region's clock gate enables missed setup, and no stage after placement repairs setup (see repair.tcl).
# Routing goes on over these known misses so that the layout, power and netlist checks can run on a routed top, and a route that is worse than the floors stops.
set route_setup_floor_ps -450.0
set route_hold_floor_ps -100.0

# Routing layers
# The top routes signals up to M7, over the partitions, and keeps M8 and M9 for power.
set max_signal_layer M7
# Clock nets route on M4 and above. The tree is built and balanced on M5's resistance (set_parasitics), while the router had put the trunk and branch nets largely on M2 and M3: in rel-4 the trunk's first stage ran 108 um there (37.6 ps of wire, 115 ps of slew at the mouth at SS) and u_hop_e's last repeater net 58 um (its pin buffer then took 46 ps against 28 to 38 ps at the other partitions), so the routed branches came up to 30 ps apart where the tree stage had them within 10.
set min_clock_layer M4

# Scan
# The top's chains 8 to 10 each hold one clock domain and are stitched by the top's own step, so the library's stitching by count is left out.
set scan_chains 0

# Scan exceptions
# The clamp enable copies stay out of the chains, so that shift data never reaches the clamps while test_mode holds them open. The reset synchronizer stages keep their asynchronous reset and have no scan twin.
# Names are as the database spells them, with escaped brackets. The floorplan stops if one is missing.
set clamp_copies 10
set scan_exceptions {}
for {set copy 0} {$copy < $clamp_copies} {incr copy} {
  lappend scan_exceptions "u_ctrl.clamp_open\\\[$copy\\\]\$_DFF_P_"
}
foreach unit {u_rst_router u_rst_fabric} {
  foreach stage {first_stage sync_rst_n} {
    lappend scan_exceptions "$unit.u_sync.$stage\$_DFF_PN0_"
  }
}
