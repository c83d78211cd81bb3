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
hp-1,hop_port_ns,placement (check_placement failed),-86.7,-83833,,,,,scan_en timed at the functional period; hold keep-outs as hard blockages
hp-2,hop_port_ns,global placement,,,,0.100,,,ci-flow: new cells off the supplies; grid checked on unlegalized cells
hp-3,hop_port_ns,placement,5.5,0,9.9,0.100,,3610,flops without names; early run failed sdc for want of port entries
hp-3,hop_port_ew,placement,13.0,0,6.1,0.100,,3613,flops without names
hp-4,hop_port_ns,placement,9.8,0,9.7,0.099,,3641,link pins bunched in the middle of the outer edge
hp-4,hop_port_ew,placement,10.5,0,6.6,0.100,,3650,link pins bunched in the middle of the outer edge
hp-5,hop_port_ns,placement,13.2,0,9.7,0.098,,3697,RTL with 3671 flops; link pins spread; early SIGNOFF PARTIAL
hp-5,hop_port_ew,placement,11.4,0,6.2,0.099,,3707,RTL with 3671 flops; link pins spread; early SIGNOFF PARTIAL
top-synth-2,router_top,synthesis,,,,,,5721,34601 standard cells with 6961 flops and 273 AND2 clamps and 4 register files; partitions from their placed views
top-fp-2,router_top,power grid,,,,,,,die 214.92 x 213.84 um with every link pin on track; fence 66.10 x 47.52 um at 59.6% with scan flops counted; all supplies pass check_power_grid
top-early-4,router_top,early sign-off,,,,,,,PARTIAL on the synthesized netlist with both placed partition views; no failure in func func_off shift
top-gp-3,router_top,global placement,,,,,,,scan_en timed at the functional period
top-place-3,router_top,repair,,,,,,,DPL-0036: 15 always-on cells left inside the fence beyond the 27 um window
top-place-4,router_top,repair,-185.5,-844914,,,,,scan_en endpoints; DPL-0008: one clamp outside its band
top-place-5,router_top,repair,,,,,,,RSZ-3006 with the clamps set dont_touch; setting withdrawn
top-gp-4,router_top,global placement,,,,,,,scan_en and test_mode with ten cycles in the flow mode
top-place-6,router_top,repair,-5.6,,,,,,DPL-0008: one clamp on a seam of the band boxes
top-fp-3,router_top,power grid,,,,,,,clamp band boxes overlap at the corners; figures as top-fp-2
top-place-7,router_top,placement,-2.6,-2.6,-55.6,,,,35599 cells; SLVT 13.5%; 0 cells outside the fence; hold before the clock tree and not repaired
top-early-5,router_top,early sign-off,,,,,,,PARTIAL on the placed database; no failure in func func_off shift
hpr-1,hop_port_ns,clock tree,-28.3,-180,8.2,,not routed,4085,57 clock gate copies; 2694 hold buffers; skew 183 ps
hpr-1,hop_port_ew,clock tree,-116.2,-2398,7.4,,not routed,4122,57 clock gate copies; 3023 hold buffers; skew 240 ps
hpr-1,hop_port_ns,GDS,-20.3,-279,-7.0,0,0,4085,global-route parasitics; sign-off FAIL (setup -11.4 ps; hold -12.0 ps)
hpr-1,hop_port_ew,GDS,-100.2,-2259,-9.5,0,0,4122,global-route parasitics; sign-off FAIL (setup -109.2 ps; hold -12.7 ps)
hpr-2,hop_port_ns,GDS,-0.4,-0.4,3.8,0,8043 min-area markers,,new grid and tree; ECO saved after extraction and lost the router's patches; gate simulation 24 of 24
hpr-2,hop_port_ew,GDS,-4.9,-8.8,-34.1,0,7085 min-area markers,,clock gate left away from its group: 243 ps clock slew
hpr-3,hop_port_ns,GDS,-4.6,-10.2,2.0,0,0,3925,sign-off FAIL on slack (setup -4.6 ps); electrical (SE slew 0.350 ns); record; IR 0.37%; utilization 53.5%
hpr-3,hop_port_ew,GDS,5.1,0,-1.8,0,0,3882,sign-off FAIL on slack (hold -1.8 ps); electrical (SE slew 0.330 ns); record; IR 0.38%; utilization 53.0%
top-fp-4,router_top,placement,-38.8,-5010,-55.6,,,,region kept a module through mapping: 9328 cells fenced; fence 66.10 x 63.72 um; partition views from placement
hpr-4,hop_port_ns,GDS,7.3,0,2.8,0,0,3929,SIGNOFF PASS; ECO repairs slew first with 5 ps setup and 6 ps hold margin; IR 0.37%; utilization 53.6%; latency 240 ps; skew 60 ps
hpr-4,hop_port_ew,GDS,6.2,0,1.9,0,0,3885,SIGNOFF PASS; IR 0.38%; utilization 53.1%; latency 278 ps; skew 64 ps
top-cts-1,router_top,clock tree,-237.2,-160816,-57.2,,not routed,,top-fp-4 placement with routed partition views; flat insertion 572 ps and skew 118 ps (estimate); region 66.6%; clamps 273 of 273; routing stopped on DRT-0073 at turned copies' off-track pins; sign-off FAIL (netlist name clash; no routed wires)
top-fp-5,router_top,floorplan,,,,,,,S and W mirrored (MX and MY) with every pin on track; fence 68.47 x 68.58 um sized for 12% growth; channels 11.66 11.66 10.80 2.16 um; 14 VDD and 16 VSS bump sites
top-place-9,router_top,placement,-240.8,-161042,-4.0,,,,top-fp-5 floorplan with routed partition views
top-cts-2,router_top,global route,-312.5,-216768,-36.8,21194,not routed,,flat insertion 575.8 ps and skew 110.7 ps (estimate); global route overflow 21194 (M2 8053; M3 11161) in the south-west quarter
hpr-5,hop_port_ew,GDS,1.2,0,5.5,0,0,2930,every pin on M4 for a turned west copy; sign-off FAIL on electrical (37 pins up to 0.338 ns slew against 0.32) and record; bench and coverage failed because the testbench was edited in the work tree during the run
hpr-6,hop_port_ns,GDS,2.9,0,1.0,0,0,2921,SIGNOFF PASS (recorded); ECO slew margin 20%; second ECO round with 40 ps hold margin at link inputs; IR 0.37%; utilization 53.9%; latency 239 ps; skew 64 ps
hpr-6,hop_port_ew,GDS,2.0,0,4.3,0,0,2951,SIGNOFF PASS (recorded); as hop_port_ns and 6 Vt swaps in the fill stage; IR 0.37%; utilization 54.4% (own check FAIL against 54%); latency 287 ps; skew 44 ps
top-synth-3,router_top,synthesis,,,,,,5719,34596 cells; restart notice masks the grant; link event pulses registered
top-fp-6,router_top,floorplan,,,,,,,W turned (R180) at 7.56 um with all M4 pins on track; S mirrored (MX); channels 11.66 11.66 10.80 3.24 um
top-place-10,router_top,global route,-65.6,-19356,0.9,1799,not routed,,development run with the new west pins on the earlier partition timing views (build/router_top4); overflow at the W-S channel mouth where the placer put register and counter logic
top-place-11,router_top,placement,-92.1,-21537,-0.4,,,,soft blockages over the pin strip and the W-S channel; views of hpr-6's first ECO round
top-cts-3,router_top,clock tree,,,,,,,stopped in setup repair after 40 minutes; region clock gate left 90 um east of the trunk made the region's tree 631 ps
top-cts-4,router_top,global route,-402.8,,-44.2,0,not routed,39310,region gate at the channel mouth; no setup repair after the tree; after the tree setup -129.5 ps hold +5.7 ps; flat insertion 612.4 ps and skew 134.8 ps (estimate)
top-route-1,router_top,GDS,-156.3,,-24.8,0,0,5845,first routed top: detailed route clean; sign-off setup -154.8 ps (allocator) and -156.3 ps (clamp enables to loc_out_flit); hold -24.8 ps; 560 slew pins; port register skew 81 ps; rtl differs round a recoded state register; DRC LVS IR power crossings gatesim pass; 51.5 mW; region 59.6%
top-route-2,router_top,GDS,-161.5,,-6.8,0,0,,"slew and hold ECO after routing (512 cells changed, 197 in the fence); sign-off OPEN: setup -153.7 ps func, -105.7 ps at outputs, -161.5 ps func_off; 129 slew pins; port register skew 90.4 ps; IR VSS 2.94% and VDD_SW 3.40% at the bumps; region 60.05%"
top-synth-4,router_top,synthesis,,,,,,5750,34857 cells; state registers kept in their RTL encoding (-nofsm)
top-fp-7,router_top,power grid,,,,,,,M8 and M9 straps at 7.142 um; each bump feeds the three straps of its rail under its pad; fence 69.12 x 69.12 um for 14% growth; 18 VSS bridges
top-place-12,router_top,placement,-75.7,-20665,-4.4,,,,buffers whose loads are all fenced join the fence
top-cts-5,router_top,clock tree,-179.7,-66807,-82.2,,,,211 leaf delay buffers in the region (spread 108 to 61 ps) and 1 in the top's tree; setup repair in a stage of its own did not finish its first pass and was given up; hold repair only (-51.5 ps left on scan_en pins)
top-route-3,router_top,GDS,-195.5,,-6.1,0,0,,functional floors at global route (-225.0 ps and -61.3 ps); ECO 491 cells; sign-off OPEN: rtl and IR pass (VDD 0.89% VSS 1.75% VDD_SW 1.74%); setup -195.5 ps func -147.3 ps outputs -169.9 ps func_off; hold -6.1 ps at 1 endpoint; 114 slew pins; port register skew 107 ps at 5 of 280; region 59.7%
top-cts-6,router_top,timing repair,-40.1,,-52.5,,,,setup repair in the functional mode with -verbose on top-cts-5's tree (placement parasitics; 187 of 936 endpoints repaired in 47 minutes; 992 resized and 226 new cells); hold left -52.5 ps on a scan enable pin that sign-off holds constant; build/router_top_r4
top-route-4,router_top,GDS,-75.6,,,0,0,,development run on top-cts-6 (build/router_top_r4); functional global route -70.7 ps and -21.6 ps; ECO 453 cells; partial sign-off (slack and electrical): setup -75.6 ps at 671 endpoints; outputs -76.3 ps; hold met; 101 slew pins; not adopted
top-synth-5,router_top,synthesis,,,,,,5922,36804 cells; allocator skid credit and head flags registered a cycle ahead and the injection buffer's early flags (commit fb6d790)
top-fp-8,router_top,power grid,,,,,,,die 216.864 x 216.0 um; every partition 2.16 um in from its link edge (port strips); M7 straps at 2.16 um over the partitions; fence at 54.0 54.0
top-place-13,router_top,placement,8.4,0,-3.4,,,,1280 hop port buffers stood in the port strips; scan_en's own buffer into the region; scan stage -2.9 ps (old netlist on the same floorplan: -40.0 and -98.8 ps)
top-cts-7,router_top,clock tree,,,,,,,development tree runs to one 540 ps target (build/router_top_r5 and the first r6 runs): whole-leaf delays pushed edge registers to 618 ps; a list of escaped names matched no pins; one wide-leaf delay buffer added 119 ps
top-cts-8,router_top,clock tree,-84.5,-13769,-64.7,,,,flat estimate insertion 568.1 ps and skew 89.4 ps at SS; controller branch 535.3 to 565.1 ps; 2 leaf delays taken back
top-route-5,router_top,global route,,,,23982,not routed,,first build with port strips: allocator flag variant (b738b8c) overflowed by 23982 on M2 and M3 over the partitions; about 660 cells of logic had been placed in the strips; the fb6d790 variant (build/router_top_r6) stopped at global route
top-place-14,router_top,placement,,,,,,,fb6d790 variant with the strip region: the placement check failed on one clamp outside its band; cells outside their region are now pulled back before a second legalization; variant not continued
top-synth-6,router_top,synthesis,,,,,,6025,38139 cells; each input VC's ready flag and output port registered a cycle ahead (b738b8c)
top-cts-9,router_top,clock tree,-70.4,-8870,-36.9,,,,b738b8c on top-fp-8 with the port strip region; flat estimate insertion 568.0 ps and skew 89.4 ps; placement +11.1 ps
top-route-6,router_top,GDS,-40.4,-754,,0,0,6293,"b738b8c on top-fp-8 with the strip region; global route overflow 0 (functional -28.2 and -15.7 ps); ECO 179 cells; final removes 28 M7 to M8 supply vias outside their straps; sign-off OPEN: setup -40.4 ps func and -40.9 ps func_off, hold met, 3 slew pins at FF, port register skew 53.5 ps, clock slew 90.9 ps, IR VDD 2.28% VSS 2.31% with the partitions' power (215 mW); flat insertion 619.4 ps skew 110.1 ps"
hpr-7,hop_port_ns,GDS,-3.4,,-2.8,0,0,,a third of the period for switch outputs and no kept virtual repair in global placement (commit 3bd6daf); utilization 55.1%; build/hop_port_ns_hpr7; not adopted
hpr-7,hop_port_ew,GDS,0.1,,3.8,0,0,,as hop_port_ns; utilization 54.2% (54.4% at hpr-6); sw_credit_vc 18 ps sooner after its register clock; build/hop_port_ew_hpr7; not adopted
top-cts-10,router_top,clock tree,-70.4,-8870,-36.9,,,,top-route-6's placement; leaf delays in groups of at most 12 pins within 15 um and late pins taken back alone (121 region buffers and 34 pins back in round 1); flat estimate insertion 568.0 ps and skew 89.4 ps
top-route-7,router_top,GDS,-19.1,,,0,0,,top-cts-10; repair -28.8 ps; global route overflow 0 (functional -31.5 and -7.5 ps); ECO leaf rounds (6 region buffers) and setup repair in sign-off's func mode (-26.9 to -16.4 ps) with 30% slew margin; 436 cells; sign-off: setup -19.1 ps func and func_off; 0 slew pins; port register skew 54.6 ps; clock slew 85.8 ps; IR VDD 2.27% VSS 2.31%
top-route-8,router_top,ECO,-7.1,,1.6,,0,,"development run: top-route-6's routed database with top-route-7's ECO (func -30.7 to -7.1 ps before the reroute); not finished, because its tree keeps the wide leaf of 90.9 ps clock slew"
top-cts-11,router_top,clock tree,-74.5,-12380,-33.0,,,,"development run: the tree stage aimed 45 ps before the target on estimated wires; the region (556.2 ps) and the east partition did not move, estimated skew 115.4 ps; stopped before routing"
rel-1,hop_port_ns,GDS,8.9,,-1.8,0,0,3004.5,first clean make signoff (commit 2a7fd75); synthesis 14920 cells against hpr-6's 14805 on the same logic; SIGNOFF FAIL on hold at FF (3 skid entries behind the sw_out_flit port buffers); utilization 55.0%
rel-1,hop_port_ew,GDS,,,-5.7,0,0,,first clean make signoff (commit 2a7fd75); SIGNOFF FAIL on hold at FF at a register file input after the second ECO round's reroute; utilization 53.5%
rel-1,router_top,GDS,-36.3,,2.2,0,0,,"first clean make signoff (commit 2a7fd75) with a buffer per region register file clock pin; SIGNOFF FAIL on levels, open slack, clocks (clock slew 68.1 ps at u_ctrl.drop_local; port register skew 31.0 ps passes), ir; flat insertion 629.4 ps, skew 103.2 ps"
hpr-8,hop_port_ns,GDS,,,-1.0,0,0,,development run from rel-1's first ECO round: second and third rounds repairing the switch inputs 10 ps early; sign-off hold -1.0 ps at the same skid entry; not adopted
top-route-9,router_top,ECO,-16.4,,5.1,,0,,development run: top-route-7's routed database with the port register step (11 delay buffers on early local port input registers) before the func-mode setup repair; routed with 0 violations; not signed off
rel-2,hop_port_ns,GDS,2.4,0,1.0,0,0,3010.0,release run (commit 71edc15); hold mend and third ECO round; SIGNOFF PASS and PASS with --release; utilization 55.1% (own check FAIL against 54%); IR 0.35%
rel-2,hop_port_ew,GDS,7.2,0,0.8,0,0,2888.2,release run (commit 71edc15); SIGNOFF PASS and PASS with --release; utilization 53.5%; IR 0.37%
rel-2,router_top,GDS,-36.1,,-1.9,0,0,6312.4,"release run (commit 71edc15); SIGNOFF FAIL on one slew pin (input716/A 0.3462 ns), open slack (setup -36.1 ps, hold -1.9 ps at SS), clocks (clock slew 69.7 ps; port register skew 25.8 ps passes), ir (tool); flat insertion 634.5 ps, skew 91.2 ps; 215 mW"
top-route-10,router_top,GDS,-30.6,,,,0,,development run on branch top-fixes (commit c9ccc60) from rel-2's routed top: 33 inputs buffered at their pins and the hold mend at both corners in the ECO; sign-off of electrical and slack and clocks only: slew passes (the pending row then fails as stale) and hold at SS passes; setup -30.6 ps; a new output setup miss of -0.2 ps at loc_out_flit[126] from u_ctrl.clamp_open[9]; clock slew unchanged; not merged
part-11,hop_port_ns,GDS,0.5,,-4.0,0,0,,"development run (commit 3e6b2bb, 6 threads, from rel-2's synthesis and floorplan): credit flags at 65% outside delay and 20 fF, recover_power after the tree stage's setup repair; utilization 53.7% (55.1% at rel-2); sign-off of slack, clocks, electrical, sdc and parasitics only: hold -4.0 ps at FF at three skid entries behind sw_out_flit[51], so the mend margin went from 3 to 8 ps (commit 08fb548); sw_credit_* outputs 3.9 to 30.3 ps inside the 612 ps budget"
part-11,hop_port_ew,GDS,1.1,,4.1,0,0,,"development run as hop_port_ns; utilization 53.8% (53.5% at rel-2); sign-off of slack, clocks, electrical, sdc and parasitics passes"
top-route-11,router_top,GDS,-45.0,,,0,0,,"development run (commits 9e08836 and 93adb71, 4 threads) from rel-2's placed top and partition views: region gate ICGx4, controller pins on their nearest leaf, target 500 ps; tree stage insertion 532.8 ps and skew 95.7 ps; sign-off of slack, clocks, electrical and parasitics: first ECO round left hold -8.9 ps at SS at u_local.in_flit_q[96], a second round (hold mend at 8 ps) cleared hold at every corner; clocks pass (clock slew cleared); electrical passes; setup -45.0 ps on rel-2's partition views (credit flags); flat timing after the first round: insertion 580.6 ps, skew 96.3 ps"
rel-3,hop_port_ns,GDS,1.5,0,3.8,0,0,2914.9,"full run (make signoff in a clean clone at commit d18b186, 2 h 59 min): credit flags at 35% and 20 fF, area recovery, hold mend at 8 ps; SIGNOFF PASS, and PASS with --release at 3c9bad3; utilization 53.8% (own check passes); IR 0.35%; 40.3 mW"
rel-3,hop_port_ew,GDS,5.2,0,8.1,0,0,2913.2,"full run as hop_port_ns; SIGNOFF PASS, and PASS with --release; utilization 53.8%; IR 0.37%; the flow's own summary after the third round read -12.3 ps of setup (u_port.u_skid.read_pointer[0] to u_port.tx_word[62]) where sign-off read +5.2 ps, not traced"
rel-3,router_top,GDS,-19.0,,-15.3,0,0,6383.3,"full run (commit d18b186): SIGNOFF FAIL only on the stale pending row router_top:clocks (clock slew 41.4 ps and port register skew 34.1 ps pass); open slack (setup -19.0 ps at SS, hold -15.3 ps at FF at 58 eject buffer register file inputs after the second ECO round, -4.8 ps at TT) and ir (tool, VDD 2.27%, VSS 2.31%); electrical passes; flat insertion 600.1 ps, skew 116.0 ps; 215.4 mW"
top-route-12,router_top,GDS,-8.9,,-0.4,0,0,,"development run (commit aba513b, 6 threads) on rel-3's second-round database: a third, mend-only ECO round (ECO_MEND_ONLY=1, 126 cells, no tree, setup, slew or hold repair); sign-off of slack, electrical and parasitics: hold -0.4 ps at FF at one endpoint (from -15.3 ps at 58) and met at TT; setup -8.9 ps at SS (13 endpoints, from -19.0); a new output setup miss of -13.4 ps at loc_out_flit[119] from u_ctrl.clamp_open[9] (11 outputs); electrical passes; not in make"
top-route-13,router_top,ECO,-4.4,,,0,0,,"development run (commits e4d6136 and a first form of d5255b8, 8 threads) from rel-3's placed top and partition views: a buffer at each partition clock pin, target 515 ps, the ECO's partition branch balance and guides kept on unchanged nets, and a useful-skew buffer on one allocator ready flag; tree stage insertion 546.3 ps and skew 91.1 ps; sign-off of slack and electrical after the first ECO round: setup -4.4 ps at SS (3 endpoints, u_hop_n/sw_credit_vc[1] to u_alloc.g_input[1].u_input.ready[3]), hold met at every corner, electrical passes; flat timing (func, slow) after that round: partitions 502.1 to 586.1 ps, top registers 514.0 to 604.8 ps (the useful-skew register, so the step was dropped), skew 102.7 ps"
top-route-14,router_top,ECO,,,,,,,"development run (4 threads) on rel-3's routed rounds: the ECO kept every unchanged net's wire and took off only those of changed nets; with a fresh global route in the session, repair_design stopped on RSZ-0074 (a net routed to 1 of 2 pins) in a full round and the detailed router stopped on broken connectivity of kept wires in a mend-only round; with the stored guides and no global route (mend-only), the detailed router broke the kept wires' connectivity too and ended its first pass with 1.9 million violations; dropped"
top-route-15,router_top,GDS,-28.2,,,0,0,,"development run (6 threads): rel-3's second ECO round repeated on its first round's database with the old guides given back to the 46,145 unchanged nets and the partition branch balance; the flow read hold 2.8 ps at FF after the reroute (rel-3: -15.3 ps); sign-off of slack, electrical and clocks: hold met at every corner, electrical passes, setup -28.2 ps at SS from u_hop_w/sw_restart, whose branch the balance had delayed by one buffer (23 ps), so the balance now adds delay only 20 ps early"
top-route-16,router_top,GDS,-0.4,,7.2,0,0,,"development run (commit 4ded88d, 8 threads, at low priority beside rel-4) from top-route-13's routed database, both ECO rounds as released: the first round's setup repair in func mode reached +0.4 ps and its SLVT swap of 52 registers +5.2 ps in the session; sign-off after the first round: setup +2.6 ps, hold +6.9 ps, electrical passes; after the second round: setup -0.4 ps at SS at u_alloc.g_input[1].u_input.ready[3] (already SLVT; the round's repair had read +3.8 ps), hold met, electrical passes; flat timing after the second round passes in every corner and mode: insertion 594.3 ps (u_hop_e/u_port.u_replay_buffer.credit_code[31]_reg; 586.0 ps after the first round), skew 90.0 ps, setup +0.9 ps, hold +3.8 ps at fast"
part-12,hop_port_ew,GDS,0.4,,6.4,0,0,,"development run (commit bb4ee84's partition ECO, 4 threads) on rel-4's routed hop_port_ew: three rounds with guides kept on unchanged nets, the SLVT swap at setup misses and 5 ps of setup kept in hold repair; the flow's figure after the third round -0.6 ps (rel-4: -25.4 ps); sign-off of slack, electrical and clocks passes (setup +0.4 ps, hold +6.4 ps); utilization 53.9%"
rel-4,hop_port_ns,GDS,1.5,0,3.8,0,0,2914.9,"full run (make signoff in a clean clone at commit 12f2f5a, 2 h 57 min): the same figures as rel-3; SIGNOFF PASS; utilization 53.8%; IR 0.35%; 40.3 mW"
rel-4,hop_port_ew,GDS,-1.4,0,7.4,0,0,2914.6,"full run as hop_port_ns; SIGNOFF FAIL on setup alone (rst_n to link_tx_word[4]_reg/D, 1 of 8008 endpoints); the ECO rounds came out unlike rel-3's from a routed database whose stage figures matched (first round's extraction -43.1 ps against -48.8 ps); utilization 53.9%; IR 0.37%; 40.5 mW"
rel-4,router_top,GDS,-0.03,,5.8,0,0,6380.7,"full run (commit 12f2f5a): buffers at the partition clock pins, target 515 ps, ECO branch balance, kept guides and SLVT swap; SIGNOFF FAIL on setup (-0.03 ps at one endpoint, u_hop_s/sw_credit_vc[1] to u_alloc.g_input[3].u_input.ready[3]) and levels (hop_port_ew's report), open ir (tool, VDD 2.27%, VSS 2.31%); hold met at every corner; electrical and clocks pass (clock slew 45.6 ps, port register skew 22.4 ps); flat timing: insertion 596.0 ps and skew 102.0 ps at SS (fail), setup and hold pass everywhere; 215.5 mW"
top-route-17,router_top,GDS,18.2,,7.2,0,0,,"development run (commit 413381a's top flow, 8 threads, the ECO rounds at low priority) from rel-4's scan database and partition views: register and controller heads kept at the mouth, clock nets on M4 to M7, pin buffer trim, target 505 ps, ECO setup margin 10 ps; tree stage insertion 536.4 ps and skew 91.8 ps; repair stage setup -8.8 ps (rel-4: -25.8); route 0 violations; first ECO round: partition pins 5 to 20 ps after the tree stage, setup in func mode +10.3 ps after repair and swap; second round: the reroute took u_hop_w's pin 11 ps later (same route, more coupling on its head net) and func setup to -6.3 ps, repaired to +10.5 ps; sign-off of slack, electrical and clocks after the second round: setup +18.2 ps at SS, hold +7.2 ps at FF, electrical and clocks pass; flat timing (func, slow and fast): insertion 560.3 ps, skew 84.9 ps, setup +1.5 ps, hold +3.8 ps; a first form with a pin buffer trim in the ECO stopped on EST-0104 in repair_timing and was dropped"
rel-5,hop_port_ns,GDS,8.9,0,7.7,0,0,2914.0,"full run (make signoff in a clean clone at commit 413381a, 2 h 56 min): the partition ECO rounds of bb4ee84; SIGNOFF PASS; utilization 53.8%; IR 0.36%; 40.4 mW"
rel-5,hop_port_ew,GDS,0.4,0,6.4,0,0,2914.7,"full run as hop_port_ns; SIGNOFF PASS; the ECO rounds came out as in part-12, figure for figure; utilization 53.9%; IR 0.37%; 40.4 mW"
rel-5,router_top,GDS,-4.3,,7.8,0,0,6369.8,"full run (commit 413381a): heads at the mouth, clock nets on M4 to M7, pin buffer trim, target 505 ps, ECO setup margin 10 ps; SIGNOFF FAIL on setup (-4.3 ps at two endpoints, u_hop_w/sw_credit_vc[2] to u_alloc.g_input[3].u_input.ready[3]), open ir (tool, VDD 2.27%, VSS 2.31%); hold met at every corner; electrical, clocks and levels pass (clock slew 40.7 ps, port register skew 25.6 ps); flat timing passes in every session: insertion 577.7 ps, skew 88.2 ps at SS; 215.5 mW"
top-final-1,router_top,GDS,5.5,,7.8,0,0,,"development run (commit 3662af5's final stage, 4 threads) on rel-5's second-round database: 45 Vt swaps on the routed wires, no clock cell; sign-off of slack and electrical passes (setup +5.5 ps at SS, hold +7.8 ps at FF); flat timing as rel-5's in every session"
top-route-18,router_top,ECO,,,,,,,"development run (4 to 8 threads) on rel-5's routed top: a skew pass after the ECO's mean balance (a delay buffer at the partition with the earliest pin while the predicted flat window exceeds 95 ps); first round: window 102.6 ps, buffers at u_hop_w and u_hop_n, 94.9 ps, setup after repair and swap +15.3 ps in the session; second round: the mean balance took a delay buffer off u_hop_n and the next timing step stopped on EST-0104, with or without the pass (flow of 3662af5), also with the parasitics read again and with the cell deleted through the timer; not landed"
top-final-2,router_top,GDS,12.2,,6.5,,0,,"development run (4 threads; flow of fa47074 with the resizer's remove_buffers in the ECO's partition balance) from top-route-18's first-round database: the second round's mean balance took two delay buffers off u_hop_n (pin 341.8 to 301.4 ps) and the round went on through repair, hold mend and reroute with no EST-0104, detailed route 0 violations; the final stage found nothing under its 5 ps (0 Vt swaps); sign-off of slack and electrical passes (setup +12.2 ps at SS, hold +6.5 ps at FF); sign-off DRC and the other groups not run"
rel-6,hop_port_ns,GDS,8.9,0,7.7,0,0,2914.0,"full run (commit fa47074): as in rel-5, figure for figure (third-round database byte-identical); SIGNOFF PASS"
rel-6,hop_port_ew,GDS,0.4,0,6.4,0,0,2914.7,"full run as hop_port_ns; as in rel-5, figure for figure; SIGNOFF PASS"
rel-6,router_top,ECO,,,,,,,"full run (commit fa47074): synthesis to scan byte-identical to rel-5; the tree stage drifted from rel-5's at its last mirroring pass (369,134.4 against 369,133.9 um); the second ECO round's balance took u_hop_n's delay buffer off by hand in the database and the next repair stopped on EST-0104; no top step ran (13 of 30 steps passed)"
top-cts-19,router_top,CTS,-71.3,-8825.2,-21.8,,,,"development run: rel-6's tree stage again from rel-6's scan database at 8 threads; the same figures as rel-6 (wire length 369,134.4 um after the last mirroring pass)"
top-route-19,router_top,GDS,6.2,,7.7,,,,"development run (commit daf6002, 8 threads): second ECO round and final stage from rel-6's first-round database; the balance took u_hop_n's delay buffer off through remove_buffers (pin 311.2 to 291.0 ps); func mode setup +12.4 ps after repair and swaps; 0 final Vt swaps; sign-off electrical, slack and clocks pass (setup +6.2 ps, hold +7.7 ps); other groups not run"
rel-7,hop_port_ns,GDS,8.9,0,7.7,0,0,2914.0,"full run (make signoff in a clean clone at commit daf6002): as in rel-5 and rel-6, figure for figure; SIGNOFF PASS, and with --release (29 passed)"
rel-7,hop_port_ew,GDS,0.4,0,6.4,0,0,2914.7,"full run as hop_port_ns; as in rel-5, figure for figure; SIGNOFF PASS, and with --release (29 passed)"
rel-7,router_top,GDS,5.5,,7.8,0,0,6369.8,"full run (commit daf6002): databases byte-identical to rel-5's through the second ECO round; final stage 45 Vt swaps (3662af5); SIGNOFF OPEN, 28 passed, open ir (tool, VDD 2.27%, VSS 2.31%); setup +5.5 ps, hold +7.8 ps; flat timing passes in every session (577.7 ps, 88.2 ps); 215.5 mW; 29 of 30 steps passed, ir_region_off fails (2.13%)"
regfile-power-1,hop_port_ns,sign-off (timing power ir),8.9,,7.7,,,,"development run on rel-7's routed database with the register file power views: 17.0 mW (was 40.4), macro power 6.64 mW, IR 0.36%; every slack, skew and delay figure as with the kit's view"
regfile-power-1,hop_port_ew,sign-off (timing power ir),0.4,,6.4,,,,"as hop_port_ns: 17.1 mW (was 40.4), IR 0.20% (was 0.37%); timing figures unchanged"
regfile-power-1,router_top,sign-off (timing power ir),5.5,,7.8,,,,"rel-7's top with the views: timing figures unchanged (25 of 25); with the partitions' full runs 99.0 mW, sign-off IR VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; scripts/ir_region_off.tcl passes (VDD 0.91%), the spread model VDD 0.80%, VSS 0.81% on and 0.60%, 0.57% off"
repeat-1,hop_port_ns,scan,,,,,,,"development run: rel-7's scan stage from its place.odb gave three databases (98c0c80 in rel-7, d38060c in another checkout, fedc824 with a 3000-byte environment variable, the clean rebuild's); with the nets freed by id, 76e1878 under both"
repeat-1,router_top,CTS,,,,,,,"development run: rel-7's tree stage from its scan.odb gave rel-6's database twice and rel-7's once under three CPU sets and environments; with mirror_cells rel-7's database twice"
rel-8,hop_port_ns,GDS,9.9,0,4.3,0,0,2913.1,"full run (make signoff in a clean clone at commit 87eceb5): register files at the specification's power, 17.0 mW; IR 0.36%; SIGNOFF PASS, and with --release (29 passed); every stage repeated byte for byte on another CPU set (rel-8-repeat)"
rel-8,hop_port_ew,GDS,2.8,0,7.1,0,0,2912.6,"full run as hop_port_ns; 17.1 mW, IR 0.20%; SIGNOFF PASS, and with --release (29 passed); stages through the second ECO round repeated byte for byte"
rel-8,router_top,GDS,13.1,,7.4,0,0,6379.3,"full run (commit 87eceb5): 0 final Vt swaps; SIGNOFF PASS, 29 passed; 99.0 mW; IR VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; flat timing fails at SS on skew 103.4 ps (insertion 565.2 ps, setup +7.7, hold +4.4 ps worst); the placement stage does not repeat (three databases from one input, identical DEF)"
rel-8-repeat,router_top,repair,,,,,,,"development run: rel-8's top stages again from rel-8's inputs on CPUs 0 to 5 with a 3000-byte variable: place differs (55 bytes, identical DEF and log), scan, cts and repair identical; the routing repeat was killed by memory"
top-alt-1,router_top,first ECO round,,,,,,,"development run: the top built on from a placement database unlike rel-8's (same commit, partitions and views): tree, repair, routing and first ECO logs and the routed and first-round DEF identical to rel-8's; the second round was still running at the record"
part-cts-1,hop_port_ns,clock tree,,,,,,,"development run from rel-8's scan.odb: each register file on its nearest leaf; the far file u_flit_low came 17 ps after the latest flop and the sink spread rose from 68.5 to 75.8 ps (hop_port_ew: 62.9 to 68.6 ps)"
part-cts-2,hop_port_ns,clock tree,4.0,0,8.6,,,,"development run from rel-8's scan.odb: each register file at the depth nearest the flops' mean; sink spread 68.5 to 58.9 ps (hop_port_ew: 62.9 to 48.9 ps, setup 4.6, hold 9.3 ps); 33 and 22 more hold buffers"
top-cts-skew-1,router_top,clock tree,,,,,,,"development run from rel-8's scan.odb with the partitions' sink ends: flat estimate 88.0 ps (rel-8's own stage read 101.0 ps on the views' tree paths); no whole delay buffer narrowed it"
top-cts-skew-2,router_top,clock tree,,,,,,,"as top-cts-skew-1 with the pin buffers trimmed to the latest partition's middle: flat estimate 80.4 ps"
eco-align-1,router_top,first ECO round (alignment only),,,,,,,"probe on rel-8's route.odb: the ECO's branch-end alignment took the flat range from 110.9 to 91.2 ps with three head delays; func setup -33.2 ps before repair"
eco-align-2,router_top,first ECO round (alignment only),,,,,,,"as eco-align-1 with a step kept for each branch: a fourth move narrowed the range by 0.3 ps and was undone, after which the branch read 18 ps late; moves that narrow at all are now kept"
top-alt-1,router_top,GDS,13.1,,7.5,,,,"development run, finished: the top from rel-8's third placement outcome to the end; final DEF, netlist and SPEF body identical to rel-8's; flat timing identical in all nine sessions (setup +7.7, hold +5.7 ps, insertion 565.2 ps, skew 103.4 ps at SS)"
rel-9,hop_port_ns,GDS,3.6,0,7.7,0,0,2920.7,"full run (make signoff in a clean clone at commit c18670d): register files at the flops' depth; sink spread 65.1 ps (66.6 at rel-8); 17.0 mW, IR 0.36%; SIGNOFF PASS, and with --release (29 passed)"
rel-9,hop_port_ew,GDS,6.7,0,4.3,0,0,2922.1,"full run as hop_port_ns; sink spread 61.6 ps (77.0 at rel-8); third ECO round -44.9 ps, 15 final Vt swaps; 17.1 mW, IR 0.20%; SIGNOFF PASS, and with --release (29 passed)"
rel-9,router_top,GDS,0.3,,7.6,0,0,6385.3,"full run (commit c18670d): tree-stage flat estimate 69.7 ps; 35 final Vt swaps; sign-off failed levels alone in the run (started before the partitions' recorded runs) and passed run again in the clone (29 passed); 99.1 mW; IR VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; flat timing passes: skew 91.8 ps, insertion 577.1 ps, setup +3.4, hold +5.2 ps worst; hand-off manifest at a clean tree"
rel-10,hop_port_ns,GDS,3.6,0,7.7,0,0,2920.7,"full run (make signoff in a clean clone at commit e041cf0, release 1.6 rebuilt): 34 of 34 steps passed; every stage database equal to rel-9's; SIGNOFF PASS"
rel-10,hop_port_ew,GDS,6.7,0,4.3,0,0,2922.1,"full run as hop_port_ns; every stage database equal to rel-9's; SIGNOFF PASS"
rel-10,router_top,GDS,0.3,,7.6,0,0,6385.3,"full run (commit e041cf0): place.odb onward differ from rel-9 (the placement stage's other outcome), final DEF and netlist equal to rel-9's, SPEF but for its date; SIGNOFF PASS (29 passed); flat skew 91.8 ps, insertion 577.1 ps"
top-eco-skew-1,router_top,first ECO round (stopped),,,,,,,"development run from rel-9's route.odb: skew step before setup repair; first with database names (no group formed), then the ready flags launched with -10.4 and -22.9 ps before repair; stopped"
top-eco-skew-2,router_top,first ECO round (stopped),,,,,,,"as top-eco-skew-1 after repair, each group tried and taken out when it failed: OpenSTA crashed (Search::deleteTagGroup) at the first slack query after a removal"
top-eco-skew-3,router_top,GDS,12.8,,5.0,0,0,,"development run from rel-9's route.odb: groups chosen before insertion; second round +12.9 ps after 5 swaps (rel-9: +2.6 after 18); second-round move routed 1.4 ps from its estimate, clock-only round a copy; final 15 Vt swaps to +12.8 ps; sign-off setup +12.8 ps (func, func_off), hold +5.0 ps; rtl failed at load 30 in the full run and passed alone; flat skew 73.2 ps, insertion 558.6 ps, setup +7.9, hold +5.2 ps"
rel-11,hop_port_ns,GDS,3.6,0,7.7,0,0,2920.7,"full run (make signoff in a clean clone at commit 6199f82, release 1.7): 34 of 34 steps passed; every stage database equal to rel-9's; SIGNOFF PASS, and with --release (29 passed)"
rel-11,hop_port_ew,GDS,6.7,0,4.3,0,0,2922.1,"full run as hop_port_ns; every stage database equal to rel-9's; SIGNOFF PASS, and with --release (29 passed)"
rel-11,router_top,GDS,10.9,,7.6,0,0,6394.3,"full run (commit 6199f82): useful skew 10 and 24 groups in the two rounds; branch moves +15.1 and -12.3 ps off their estimates, the second undone by the clock-only round (1.3 ps from its estimate); 2 final Vt swaps; SIGNOFF PASS (29 passed); 99.3 mW; IR VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; flat skew 72.5 ps, insertion 560.4 ps, setup +7.9, hold +5.2 ps"
exp-vc6,router_top,function,,,,,,,"probe: the top's sign-off with the release 1.6 bench added as an extra bench at ROUTER_NUM_VCS=6: the bench check passed (16 items); the mutants check failed with no mutant on (the RTL as Yosys reads it stays at 4 VCs), so the fault bench runs at six VCs outside sign-off"
rel-12,hop_port_ns,GDS,,,,,,,"full run at commit 38d69f4 (restart credit and first crossing repair), stopped after the partitions once f0c4df1 changed the top's RTL; its partition stages served rel-13"
rel-12,hop_port_ew,GDS,,,,,,,"as hop_port_ns"
rel-13,hop_port_ns,GDS,8.7,0,5.2,0,0,2944.8,"full run at commit bcb2970 (the three RTL repairs) with rel-12's partition stages: SIGNOFF PASS (28 passed); utilization 54.2% against 54% (scripts/check_layout.tcl fails); IR 0.46%; 17.2 mW"
rel-13,hop_port_ew,GDS,7.9,0,7.9,0,0,2888.9,"as hop_port_ns: SIGNOFF PASS (28 passed); utilization 53.5%; IR 0.20%; 17.0 mW"
rel-13,router_top,GDS,-8.5,,-0.6,0,,,"full run at commit bcb2970: a clock gate from synthesis on u_crossing.ack_data (32 flops, unbuffered) at 706 to 728 ps, clock slew 0.42 ns at SS; 9 final Vt swaps; setup -8.5 ps (u_hop_n credit flags to the allocator's ready flags), hold -0.6 ps FF (one scan input); flat insertion 726.9 ps, skew 234.5 ps; SIGNOFF FAIL (slack, electrical, clocks)"
rel-14,router_top,placement,,,,,,,"top build at commit 9281919 (clock gates only in the region) from rel-13's partitions, 8 threads: 13 clock gates, all in u_local; placement stopped twice on DPL-0033, one clamp (u_iso_slot.g_bit[2].u_and) failing the region check after setup repair"
rel-15,router_top,GDS,-4.6,,5.9,0,,,"top build at commit 549b1c5 (the placement check wrapper) on rel-13's partitions, 8 threads: placement passed with one region cell re-judged; 32 final Vt swaps; SIGNOFF FAIL (placement: the tool's check_placement failed clamp u_iso_slot.g_bit[2].u_and as in rel-14; slack -4.6 ps, u_hop_w/sw_restart to an allocator ready flag); flat timing hold -8.1 ps at FF; hop_port_ns 54.2%"
rel-16,hop_port_ns,GDS,2.5,0,5.7,0,0,,"hop_port_ns at 154.656 x 49.68 um (branch commit 306e0f1, 8 threads); rel-13's hop_port_ew; 14 final Vt swaps; utilization 53.7%; SIGNOFF PASS (29 passed with --release)"
rel-16,router_top,GDS,-2.6,,4.3,0,,,"top on rel-16's partitions, 8 threads; 5 final Vt swaps; SIGNOFF FAIL (slack -2.6 ps, u_hop_w/sw_restart to u_alloc.g_input[0].u_input.ready[0]; slew 0.3241 ns at the reset synchronizer's RESETN pins); flat timing passes (setup +7.0 ps SS, hold +4.3 ps FF, insertion 562.3 ps, skew 73.3 ps); 34 of 35 steps passed"
exp16-eco4,router_top,ECO,-4.3,,,,,,"development run, 6 threads, from rel-16's eco3: a repair-only fourth ECO round (clock left alone, setup repair at every endpoint under 10 ps, slew and hold repair); setup repair went from -2.6 to -4.3 ps before the reroute; stopped in detailed routing and dropped"
exp16-final,router_top,GDS,-2.6,,4.3,,,,"development run, 4 threads, rel-16's final stage with the slew swap (commit bd23ad2): wire5061 to SLVT, RESETN slew 0.3241 to 0.3176 ns, no pin over its limit"
rel-17,hop_port_ns,GDS,1.9,0,5.1,0,0,,"make signoff in a clean clone at commit 65e3847 (partition budget of 30% for sw_restart and the credit flags), 7 threads, ECO rounds at 4; 61 final Vt swaps after the third round's reroute left -26.8 ps; utilization 54.2% (limit 54%); flops' clock spread 193.4 to 308.3 ps; SIGNOFF PASS (29 passed with --release)"
rel-17,hop_port_ew,GDS,9.1,0,7.7,0,0,,"same run; 0 final Vt swaps; utilization 53.5%; flops' clock spread 223.3 to 276.7 ps; SIGNOFF PASS (29 passed with --release)"
rel-17,router_top,GDS,14.1,0,4.5,0,0,,"same run; 6 final Vt swaps, no pin over its slew limit; SIGNOFF PASS (29 passed); flat timing fails on skew 124.0 ps at SS (limit 100; hop_port_ns's own spread of 114.9 ps); VDD_SW region 60.4% (limit 60%); 32 of 35 steps passed"
exp17-cts,hop_port_ns,GDS,3.8,0,0.1,0,0,,"development run at commit fc0c09b (stray tree buffers moved to their loads), 4 threads, from rel-17's scan database: 3 buffers moved 27.7 to 39.9 um; flops' clock spread 185.2 to 264.5 ps routed (rel-17: 193.4 to 308.3); utilization 53.6%; 31 final Vt swaps; SIGNOFF PASS (29 passed), hold +0.15 ps"
rel-18,hop_port_ns,GDS,8.1,0,0.8,0,0,,"make signoff in a clean clone at commit e4904cb (fence for 17% growth, third ECO round's hold mend at 14 ps), 7 threads; the mend added 956 hold cells in the third round, which ended at -54.0 ps; 162 final Vt swaps; utilization 54.3% (limit 54%); stopped after the partitions"
rel-18,hop_port_ew,GDS,1.5,0,8.2,0,0,,"same run; the third round's mend added 704 hold cells and ended at -14.5 ps; 20 final Vt swaps; utilization 54.0% (3,997 of 7,401 um2), over the limit; stopped after the partitions"
rel-19,hop_port_ns,GDS,3.8,0,0.1,0,0,,"make signoff in a clean clone at commit e378a0f (stray tree buffers moved, fence for 17% growth, hold mend at 8 ps), 7 threads, ECO rounds at 4; 3 tree buffers moved; 31 final Vt swaps; utilization 53.6%; flops' clock spread 185.2 to 264.5 ps; SIGNOFF PASS (28 passed; 29 with --release), hold +0.15 ps at FF"
rel-19,hop_port_ew,GDS,9.1,0,7.7,0,0,,"same run; 0 tree buffers moved; 0 final Vt swaps; utilization 53.5%; flops' clock spread 223.3 to 276.7 ps; SIGNOFF PASS (28 passed; 29 with --release)"
rel-19,router_top,GDS,17.8,0,6.8,0,0,,"same run; 22 final Vt swaps, no pin over its slew limit; SIGNOFF FAIL (28 passed; failed: clocks, clock slew 64.53 ps at TT against 60 at 5 controller registers on clkbuf_1_0__f_clk_control; with --release 29 passed, failed: clocks); flat timing passes at every corner and mode (skew 80.0 ps and insertion 574.5 ps at SS, hold +1.3 ps at FF); VDD_SW region 57.3%; 34 of 35 steps passed"
