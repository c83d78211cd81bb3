class,figure,value,limit,run,note
port buffers,hop ports without a top buffer,1280,0,top-route-3,partitions flush with the die edge
parasitics,loaded nets without extracted wire,1280 of 41771,0,top-route-3,the hop port nets
setup func SS,WNS ps,-195.5,0,top-route-3,injection grant into a region clock gate enable; allocator credit loop -169.9
setup outputs SS,WNS ps,-147.3,0,top-route-3,clamp enables into loc_out_flit
setup func_off SS,WNS ps,-169.9,0,top-route-3,allocator credit loop
setup func SS,WNS ps,-75.6,0,top-route-4,development run with setup repair after the tree; not adopted
hold FF,WNS ps,-6.1,0,top-route-3,scan_in[8] into loc_stop_req
hold flat FF,WNS ps,-10.6,0,top-route-3,across the partition boundaries (scripts/flat_timing_all.sh)
slew,pins over 0.32 ns,114 (worst 0.391 ns),0,top-route-3,repair buffer input and the region's scan enable pins
clock insertion flat SS,ps,674.3,595,top-route-3,scripts/flat_timing_all.sh
clock skew flat SS,ps,174.0,100,top-route-3,scripts/flat_timing_all.sh
port register skew SS,ps,107.0,47.05,top-route-3,clamp enable copies and loc_stop_req late
clock slew TT,ps,211.2,60,top-route-3,loc_stop_req clock pin on a level-6 tree net 100 um away
IR region off VDD,percent,3.24,1.9,top-route-3,scripts/ir_region_off.tcl on the func_off workload
utilization hop_port_ew,percent,54.4,54,hpr-6,scripts/check_layout.tcl
flat shift untimed registers,count,12103,0,top-route-3,OpenSTA passes no edge through an ICG with SE held at 1
port buffers,hop ports without a top buffer,0,0,top-route-6,port strips 2.16 um deep; passes sign-off
parasitics,loaded nets without extracted wire,0,0,top-route-6,passes sign-off
setup func SS,WNS ps,-40.4,0,top-route-6,68 endpoints; partition outputs into the allocator's registered ready flags
setup func_off SS,WNS ps,-40.9,0,top-route-6,scan_in[3] into the head of u_hop_e's chain
setup outputs SS,WNS ps,met,0,top-route-6,clamp enables on the controller branch
hold FF,WNS ps,met,0,top-route-6,every mode and corner
hold flat FF,WNS ps,+1.0,0,top-route-6,scripts/flat_timing_all.sh
slew,pins over 0.32 ns,3 (worst 0.3203 ns at FF),0,top-route-6,scan enable pins of the ejection buffer's out_flit registers
clock insertion flat SS,ps,619.4,595,top-route-6,tree stage estimate 568.0 ps
clock skew flat SS,ps,110.1,100,top-route-6,tree stage estimate 89.4 ps
port register skew SS,ps,53.5,47.05,top-route-6,local port input registers early
clock slew TT,ps,90.9,60,top-route-6,injection buffer out_flit registers on a wide delayed leaf
IR region on VDD,percent,2.28,1.9,top-route-6,partitions now draw their own runs' power
IR region on VSS,percent,2.31,1.9,top-route-6,partitions now draw their own runs' power
IR region off VDD,percent,2.14,1.9,top-route-6,M7 at 2.16 um over the partitions (3.87% on top-route-3 once the script counted the register files)
flat shift untimed registers,count,0,0,top-route-3,SEQ Liberty copies with the ICG arc condition dropped
DRC V7.AUX.1,markers,150,0,top-route-6,vias at strap ends; removed by the final stage (28 vias)
utilization hop_port_ew,percent,54.2,54,hpr-7,no kept virtual repair in global placement; hop_port_ns rose to 55.1%; not adopted
setup func SS,WNS ps,-19.1,0,top-route-7,19 endpoints; partition outputs into the allocator's ready flags after the ECO's func-mode repair
setup func_off SS,WNS ps,-19.1,0,top-route-7,15 endpoints; the scan entry paths are false for setup in the functional modes
slew,pins over 0.32 ns,0,0,top-route-7,30% slew margin in the ECO
port register skew SS,ps,54.6,47.05,top-route-7,local port input registers early
clock slew TT,ps,85.8,60,top-route-7,u_local.u_inject.out_flit[23] on a six-load leaf; 67.9 ps at u_ctrl.drop_local in func_off
clock insertion flat SS,ps,628.7,595,top-route-7,north partition; routed tree 24 to 43 ps later than the estimate
clock skew flat SS,ps,120.7,100,top-route-7,scripts/flat_timing_all.sh
setup flat SS,WNS ps,-13.4,0,top-route-7,scripts/flat_timing_all.sh; was -170.7 ps at the scan entry
IR region on VDD,percent,2.27,1.9,top-route-7,sign-off (lumped partition current)
IR region on VSS,percent,2.31,1.9,top-route-7,sign-off (lumped partition current)
IR region off VDD,percent,2.13,1.9,top-route-7,scripts/ir_region_off.tcl
four-state isolation netlist,runs failed,0 of 2,0,top-route-7,allocator flags without reset seeded halfway through reset
hold FF hop_port_ns,WNS ps,-1.8,0,rel-1,skid entries behind the sw_out_flit port buffers; hold repair left them
hold FF hop_port_ew,WNS ps,-5.7,0,rel-1,register file input after the second round's reroute
hold FF partitions,WNS ps,met,0,rel-2,hold cell in front of each pin left short; third ECO round
setup func SS,WNS ps,-36.1,0,rel-2,21 endpoints; partition switch outputs into the allocator's ready flags
hold SS,WNS ps,-1.9,0,rel-2,u_local.in_flit_q[7] behind two clock lag buffers
slew,pins over 0.32 ns,1 (0.3462 ns),0,rel-2,port buffer of loc_in_flit[120] 129 um from its pin
port register skew SS,ps,25.8,47.05,rel-2,a buffer per region register file clock pin (31.0 ps at rel-1)
clock slew TT,ps,69.7,60,rel-2,u_ctrl.drop_local on a 58 x 64 um controller leaf (68.1 ps at rel-1)
clock insertion flat SS,ps,634.5,595,rel-2,north partition
clock skew flat SS,ps,91.2,100,rel-2,passes (103.2 ps at rel-1)
setup flat SS,WNS ps,-34.7,0,rel-2,scripts/flat_timing_all.sh
hold flat FF,WNS ps,-0.8,0,rel-2,scripts/flat_timing_all.sh (-8.8 ps at rel-1)
IR region on VDD,percent,2.28,1.9,rel-2,sign-off (lumped partition current); spread 1.05%
IR region on VSS,percent,2.32,1.9,rel-2,sign-off (lumped partition current); spread 1.78%
IR region off VDD,percent,2.14,1.9,rel-2,scripts/ir_region_off.tcl (lumped); spread 1.04%
IR region off VSS,percent,0.84,1.9,rel-2,scripts/ir_spread.tcl MODE=func_off (spread); first figure
utilization hop_port_ns,percent,55.1,54,rel-2,14920 synthesized cells against 14805 at hpr-6
utilization hop_port_ew,percent,53.5,54,rel-2,passes
setup func SS,WNS ps,-19.0,0,rel-3,36 endpoints; credit flags at 35% in the partitions (from -36.1 at rel-2)
hold SS,WNS ps,met,0,rel-3,second top ECO round
hold FF top,WNS ps,-15.3,0,rel-3,58 eject buffer register file inputs after the second round's reroute
hold TT top,WNS ps,-4.8,0,rel-3,five local port input registers
slew,pins over 0.32 ns,0,0,rel-3,input buffers at their pins in the top ECO
port register skew SS,ps,34.1,47.05,rel-3,passes
clock slew TT,ps,41.4,60,rel-3,controller pins on their nearest leaf (69.7 at rel-2)
clock insertion flat SS,ps,600.1,595,rel-3,target 500 ps and an ICGx4 region gate (634.5 at rel-2); u_hop_e branch late
clock skew flat SS,ps,116.0,100,rel-3,routed branches to u_hop_e and u_hop_n 48 ps later than to u_hop_s and u_hop_w (91.2 at rel-2)
setup flat SS,WNS ps,-9.8,0,rel-3,scripts/flat_timing_all.sh
hold flat FF,WNS ps,-15.3,0,rel-3,scripts/flat_timing_all.sh
IR region on VDD,percent,2.27,1.9,rel-3,sign-off (lumped partition current); spread 1.05%
IR region on VSS,percent,2.31,1.9,rel-3,sign-off (lumped partition current); spread 1.78%
IR region off VDD,percent,2.13,1.9,rel-3,scripts/ir_region_off.tcl (lumped); spread 1.04%
utilization hop_port_ns,percent,53.8,54,rel-3,passes; area recovery after the tree stage's setup repair (55.1 at rel-2)
utilization hop_port_ew,percent,53.8,54,rel-3,passes
setup func SS,WNS ps,-0.4,0,top-route-16,development run: one endpoint; both ECO rounds with kept guides and the SLVT swap
setup func SS,WNS ps,-0.03,0,rel-4,one endpoint (u_hop_s/sw_credit_vc[1] into an allocator ready flag); from -19.0 at rel-3
hold FF top,WNS ps,met,0,rel-4,+5.8 ps; the ECO rounds give unchanged nets their old guides (-15.3 at rel-3)
hold TT top,WNS ps,met,0,rel-4,+9.2 ps (-4.8 at rel-3)
hold SS,WNS ps,met,0,rel-4,+11.2 ps
clock insertion flat SS,ps,594.3,595,top-route-16,development run: a buffer at each partition clock pin and target 515 ps
clock skew flat SS,ps,90.0,100,top-route-16,development run
clock insertion flat SS,ps,596.0,595,rel-4,u_hop_e's undelayed branch 8 ps later than in top-route-16 (600.1 at rel-3)
clock skew flat SS,ps,102.0,100,rel-4,from 116.0 at rel-3
setup flat SS,WNS ps,+1.5,0,rel-4,scripts/flat_timing_all.sh (-9.8 at rel-3)
hold flat FF,WNS ps,+3.8,0,rel-4,scripts/flat_timing_all.sh (-15.3 at rel-3)
setup hop_port_ew SS,WNS ps,-1.4,0,rel-4,rst_n to link_tx_word[4]_reg; ECO rounds unlike rel-3's (+5.2 at rel-3)
setup hop_port_ew SS,WNS ps,+0.4,0,part-12,development run on rel-4's routed database with the partition ECO change of bb4ee84
IR region on VDD,percent,2.27,1.9,rel-4,sign-off (lumped partition current); spread 1.05%
IR region on VSS,percent,2.31,1.9,rel-4,sign-off (lumped partition current); spread 1.78%
IR region off VDD,percent,2.13,1.9,rel-4,scripts/ir_region_off.tcl (lumped); spread 1.04%
utilization hop_port_ns,percent,53.8,54,rel-4,passes
utilization hop_port_ew,percent,53.9,54,rel-4,passes
setup func SS,WNS ps,-4.3,0,rel-5,two endpoints (u_hop_w/sw_credit_vc[2] into an allocator ready flag); the second round's reroute took 16.6 ps of its +12.3
setup func SS,WNS ps,+18.2,0,top-route-17,development run from rel-4's scan database with the tree changes of 413381a
setup func SS,WNS ps,+5.5,0,top-final-1,development run: the final Vt swap of 3662af5 on rel-5's second-round database
hold top,WNS ps,met,0,rel-5,+7.8 ps
clock insertion flat SS,ps,577.7,595,rel-5,heads at the mouth and clock nets on M4 and up (596.0 at rel-4)
clock skew flat SS,ps,88.2,100,rel-5,from 102.0 at rel-4
setup flat SS,WNS ps,+4.8,0,rel-5,scripts/flat_timing_all.sh
hold flat FF,WNS ps,+6.5,0,rel-5,scripts/flat_timing_all.sh
setup hop_port_ew SS,WNS ps,+0.4,0,rel-5,SIGNOFF PASS; the ECO rounds of bb4ee84 came out as in part-12
setup hop_port_ns SS,WNS ps,+8.9,0,rel-5,SIGNOFF PASS (+1.5 at rel-4)
IR region on VDD,percent,2.27,1.9,rel-5,sign-off (lumped partition current); spread 1.05%
IR region on VSS,percent,2.31,1.9,rel-5,sign-off (lumped partition current); spread 1.78%
IR region off VDD,percent,2.13,1.9,rel-5,scripts/ir_region_off.tcl (lumped); spread 1.04%
utilization hop_port_ns,percent,53.8,54,rel-5,passes
utilization hop_port_ew,percent,53.9,54,rel-5,passes
top flow stop,ECO rounds stopped on EST-0104,1,0,rel-6,the second round took a delay buffer off by hand in the database; fixed in daf6002 (top-final-2 and top-route-19 went through)
setup func SS,WNS ps,+5.5,0,rel-7,"full run at daf6002: the final Vt swap of 3662af5 (45 cells) on the second round's routed database, which is rel-5's byte for byte"
setup flat SS,WNS ps,+4.8,0,rel-7,"scripts/flat_timing_all.sh; insertion 577.7 ps, skew 88.2 ps"
top flow stop,ECO rounds stopped on EST-0104,0,0,rel-7,no round took a buffer off; top-final-2 and top-route-19 went through that path with the fix
IR region off VDD,percent,2.13,1.9,rel-7,scripts/ir_region_off.tcl (lumped); spread 1.04%
setup func SS,WNS ps,+13.1,0,rel-8,"full run at 87eceb5: second round +14.1 ps in sign-off's func mode after 3 register swaps, 0 final Vt swaps"
setup flat SS,WNS ps,+7.7,0,rel-8,"scripts/flat_timing_all.sh; insertion 565.2 ps, skew 103.4 ps (fails)"
flat skew SS,ps,103.4,100,rel-8,"late east branch (to 565.2 ps) against an early west register file (461.8 ps) after the ECO balance"
IR region off VDD,percent,0.91,1.9,rel-8,"scripts/ir_region_off.tcl (lumped) with the register files at the specification's power; spread 0.55%"
IR top sign-off,worst rail percent,0.98,1.9,rel-8,"VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; the tool row is closed"
stage repeats,stages that differ on another CPU set,1,0,rel-8-repeat,"the top's placement (identical DEF); every partition stage repeated"
flat skew SS,ps,91.8,100,rel-9,"passes in func, func_off and shift; 1.8 ps above the 90 ps build goal: the last ECO round's north delay buffer, estimated at +11.8 ps, routed at +24.6 ps"
setup flat SS,WNS ps,+3.4,0,rel-9,"scripts/flat_timing_all.sh; insertion 577.1 ps, skew 91.8 ps, hold +16.2 ps at SS and +5.2 ps at FF"
partition sink spread SS,ps,65.1,,rel-9,"hop_port_ns (66.6 at rel-8); hop_port_ew 61.6 (77.0 at rel-8); register files at the flops' depth"
flat skew SS,ps,72.5,100,rel-11,"passes in func, func_off and shift, within the tree's 90 ps build goal; branch middles 10.3 ps apart (27.6 in rel-9)"
setup flat SS,WNS ps,+7.9,0,rel-11,"scripts/flat_timing_all.sh; insertion 560.4 ps, skew 72.5 ps, hold +16.2 ps at SS and +5.2 ps at FF"
clock move off its estimate,moves off by more than 6 ps,2,0,rel-11,"first round +15.1 ps, second round -12.3 ps (both the head wire's reroute); the clock-only round undid the second and it landed 1.3 ps from its estimate; estimates of the same moves on unchanged wires come within 3.3 ps (probe move_patch on rel-9)"
setup func SS,WNS ps,+10.9,0,rel-11,"sign-off at commit 6199f82, func and func_off: useful skew at the allocator's capture registers, 2 final Vt swaps (rel-9: +0.3 ps after 35)"
clock gate outside the region,ICGs in the always-on logic,1,0,rel-13,"synthesis gated u_crossing.ack_data (held through rst_n since 38d69f4); the tree balances no always-on gated branch: 706 to 728 ps, slew 0.42 ns; commit 9281919 gates only the region (13 ICGs, as release 1.7)"
partition utilization,hop_port_ns %,54.2,54.0,rel-13,"4010 of 7401 um2 (release 1.7: 53.9%); the restart credit charge and the repairs round it"
setup func SS,WNS ps,-8.5,0,rel-13,"4 endpoints, u_hop_n credit flags to the allocator's ready flags; no branch move narrowed the flat range while the read data flops held its late end"
partition utilization,hop_port_ns %,54.2,54.0,rel-17,"4042 of 7464 um2 on the wider die; 53.4% at the tree stage (rel-16: 53.0%); from the same placement with the stray tree buffers moved (development run exp17-cts) the tree stage read 52.9% and the final layout 53.6%"
flat skew SS,ps,124.0,100,rel-17,"hop_port_ns's flops spread over 114.9 ps: two third-level tree buffers stood east of the register files with their loads up to 38 um west; exp17-cts: 79.3 ps in the partition"
region utilization,VDD_SW %,60.4,60.0,rel-17,"2977 of 4928 um2 (rel-16: 59.4%); not traced"
setup func SS,WNS ps,+14.1,0,rel-17,"top sign-off, func mode, after 6 final Vt swaps; the worst path starts at u_local.u_eject.landing, no longer at a partition's pin (rel-16: -2.6 ps from u_hop_w/sw_restart)"
partition utilization,hop_port_ns %,53.6,54.0,rel-19,"3999 of 7464 um2; stray tree buffers moved to their loads (3 moved); the same figures as development run exp17-cts; rel-18's hold mend at 14 ps in the third ECO round had taken it to 54.3%"
flat skew SS,ps,80.0,100,rel-19,"574.5 ps of insertion; hop_port_ns's flops spread 185.2 to 264.5 ps (rel-17: 193.4 to 308.3)"
region utilization,VDD_SW %,57.3,60.0,rel-19,"2903 of 5065 um2 in a fence sized for 17% of growth; the region grew by 12.3% (clock tree 140.6 um2, hold repair 69.4 um2, ECO rounds 18.3 um2, scripts/region_growth.tcl)"
flat hold FF,ps,+1.3,0,rel-19,"the write data inputs of u_flit_low in both hop_port_ns copies; hop_port_ns alone keeps +0.15 ps at FF in sign-off"
clock slew TT,ps,64.53,60,rel-19,"5 of 7001 register clock pins, all controller registers on clkbuf_1_0__f_clk_control (BUFx12f, 20 loads); its SLVT flavour read 59.5 ps in a probe on the same wires (rel-17: 46.8 ps)"
