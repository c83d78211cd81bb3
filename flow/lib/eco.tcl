# Timing ECO on the routed database

source [file join [file dirname [info script]] load.tcl]

# Stages in and out
# The first round starts from the routed database, and a second round from the first's.
set eco_in route
set eco_out eco
if {[info exists ::env(ECO_IN)]} {
  set eco_in $::env(ECO_IN)
  set eco_out $::env(ECO_OUT)
}
open_stage $eco_in
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Repair hold at the link inputs against an early input
# At the top each link word comes straight from its port to the partition pin, with no room for a hold buffer, and the top read those inputs 25 to 40 ps worse than the partition alone at the fast corner (run top-cts-3). The later rounds therefore repair them as if the word arrived 40 ps early. Sign-off and the views read the partition's own constraints.
if {$eco_out in {eco2 eco3}} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports link_rx_word*]
}

# Free the hold buffers
# The kit's HB cells give the most delay for their area, and the library's *xp* pattern bars them everywhere else.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Extract the routed wires and route globally again
# The guides of the route that made the database are noted first, so that the nets that this round leaves unchanged are routed in them again (eco_restore_guides below).
source $root/flow/lib/eco_steps.tcl
set guides [eco_note_guides]
eco_extract_and_reroute $build/${eco_out}_input.spef

# Note every placed cell and the pins of every net
set placed [eco_note_placed]
set connections [eco_note_connections]

# Repair on extracted parasitics
# Slew comes first, because the clock gate copies load the scan enable tree after placement repair (0.35 ns against 0.32 at their SE pins in run hpr-3).
# It keeps 20% of margin, because the reroute after repair left 37 pins up to 18 ps over the limit at sign-off (hop_port_ew, run hpr-5).
# Setup keeps 5 ps and hold 6 ps of margin, since the first round on hop_port_ns ended 4.6 ps short of setup and hop_port_ew 1.8 ps short of hold at sign-off.
# Registers that setup repair leaves within 15 ps of a miss take their SLVT flavour where hold leaves room (as at the top). Hold repair then keeps the same 5 ps of setup: with none, a clean rebuild of hop_port_ew (rel-4) ended its third round 1.4 ps short of setup at SS on the path from rst_n to link_tx_word[4]_reg.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
swap_setup_registers 15.0 5.0
repair_timing -hold -hold_margin 6 -setup_margin 5 -repair_tns 100

# Mend the hold misses that repair left, against the partition's own constraints
# Hold repair never buffered the nets behind the sw_out_flit port buffers, and a clean rebuild of hop_port_ns left three skid entries there 1.8 ps short of hold at FF, with 189 ps of setup to spare. The early link word of the later rounds is dropped first, because it stands for the top, and sign-off reads the partition alone.
# The margin is 8 ps, because the reroute after the mend moves these endpoints: with 3 ps, the third round of a development run (part-11) ended with the same skid entries 4.0 ps short at FF.
# A wider margin does not fit: at 14 ps in the third round the mend put 956 cells into hop_port_ns and 704 into hop_port_ew (run rel-18, stopped), which took them to 54.3% and 54.0% of their cores, over the 54% target, and the reroute left hop_port_ns at -54.0 ps of setup.
read_constraints
eco_mend_hold 8 HB1xp67_ASAP7_75t_R 40

# Legalize the new and resized cells alone
eco_legalize_new $placed
global_connect
# The incremental route may leave a little overflow round the new cells, which the detailed router clears or the violation count below shows.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_out}_congestion.rpt
eco_count_changed $placed
eco_restore_guides $placed $connections $guides

# Route in detail
eco_detail_route $eco_out

# Save before the extraction, which drops the router's patches from the database
save_stage $eco_out

# Judge the result on new extracted parasitics
eco_judge $eco_out
set report_stage $eco_out
source $root/flow/lib/report.tcl
