Top back end, first pass (top-fp-4, top-cts-1, top-fp-5)
========================================================

The first full pass of the top took it through synthesis, floorplan, grid, placement, scan stitching and its clock tree, and stopped at routing. You repeat it with ``make final-router_top``, which first writes the partition views from the routed partitions.

Region cells outside the fence (top-fp-4)
-----------------------------------------

``scripts/check_clamps.tcl`` found 3,516 always-on loads driven straight from region registers on the placement of the previous session. Top synthesis had mapped ``local_port`` flat with the always-on logic, so its gates lost the ``u_local`` prefix, and only 2,323 cells were fenced while about 6,600 sat on VDD. Synthesis now keeps ``local_port`` a module until every cell is mapped and names its cells before the last flatten. The fence then holds 9,328 cells at 66.10 x 63.72 um, and the placement of top-fp-4 read setup -38.8 ps at the slow corner against the place-stage partition views.

Clock tree (top-cts-1)
----------------------

The trunk leaves the south-west pin along the strip, climbs the W-S channel in one stage to its mouth, and branches there to the four partition pins, the top's registers and the region's own clock gate, which is tapped off the root stage. The buffers below that gate are fenced and on VDD_SW, and the register files hang on region leaves. Each branch is delayed until the middle of its registers' arrivals meets the latest branch, with the partitions' own trees read from their slow views (172 to 247 ps for ``hop_port_ns``).

=========================================  =================
Figure, slow corner                        top-cts-1
=========================================  =================
Partition clock pins                       258 to 307 ps
Top registers (min, mean, max)             502, 522, 572 ps
Region registers (min, mean, max)          458, 514, 547 ps
Flat insertion, estimate                   572 ps (limit 595)
Flat skew, estimate                        118 ps (limit 100)
Setup WNS after repair                     -237.2 ps
Hold WNS after repair (fast)               -57.2 ps
Cells                                      39,742
Region utilization                         66.6% (limit 60%)
Clamped region outputs                     273 of 273
=========================================  =================

The setup miss is the restart notice ``sw_restart`` from a partition. It reaches the south partition's pin at 800.6 ps (the partition's tree and its 499 ps output arc) and then passes 780 ps of allocator logic to an output VC's credit counter (``u_alloc.g_output[2].u_output.g_credit[0].u_credit.count[1]``), against a capture at 1,374.9 ps. The top's side of a partition path has 564 ps by the port budgets. No clock balance recovers it, so registering the notice in the top is the next RTL change, with the transmit path model and the restart sweep run again. The hold miss is at link inputs, whose nets the flow leaves unbuffered. The flat skew exceeds 100 ps because each partition's own tree spreads by 80 to 100 ps.

The sign-off run on this database (``signoff run signoff/router_top.toml -D stage=cts``) passed lock, size, design, grid, placement, bench, coverage, mutants and goals. The netlist checks stopped because a clock buffer and its output net had one name (``clk_region``), which the tree now avoids. ``macros`` found the partitions' supply pins moved from the LEFs that the top was placed with, since the partition grid went to 4.32 um. Every timing and layout check had no routed wire to extract.

Routing and the mirrored copies (top-fp-5)
------------------------------------------

Routing stopped at once on ``[ERROR DRT-0073] No access point for u_hop_s/scan_en``. The south and west copies were turned by 180 degrees, which puts their M3 (south) and M6 (west) pins on the other half of the track pitch from the copies at R0, 92 and 93 pins in all. A copy mirrored about its pin edge keeps the coordinate along that edge, so the south copy is now MX and the west copy MY, and the floorplan steps each to the nearest position with every pin layer on track. At top-fp-5 every pin of every copy is on track, the channels are 11.66, 11.66, 10.80 and 2.16 um, and the west copy stands 3.24 um higher, over a pin strip of 8.64 um.

The fence grew from 60% to 66.6% through scan, the region's tree and repair, so it is now sized for 12% of growth after synthesis (68.47 x 68.58 um at top-fp-5). The larger fence moved the bump grid, which now has 14 VDD, 2 VDD_SW and 16 VSS sites against 18, 2 and 20, and the top's drop must be judged again once it is routed.

``scripts/scan_flush.sh router_top`` shifted a pattern through all eleven chains of top-cts-1's scan netlist, with the partitions' chains 0 to 7 inside their copies, and read every bit back (PASS in 1,889 s). The partitions' own flushes on hpr-4 passed too.

Second placement and tree (top-place-9, top-cts-2)
--------------------------------------------------

The floorplan of top-fp-5 was placed and given its tree with the same scripts (placement setup -240.8 ps against the routed partition views). After the tree, flat insertion is 575.8 ps and skew 110.7 ps by the flow's estimate, setup -312.5 ps and hold -36.8 ps after repair, with 39,290 cells. Global routing then stopped with overflow:

=====  ==========  ==========  =======  ========
Layer  Resource    Demand      Usage    Overflow
=====  ==========  ==========  =======  ========
M2     362,784     200,167     55.2%    8,053
M3     492,252     298,352     60.6%    11,161
M4     381,616     137,528     36.0%    827
M5     369,320     114,472     31.0%    653
M6     251,214     34,362      13.7%    178
M7     255,002     21,885      8.6%     322
=====  ==========  ==========  =======  ========

The overflow lies almost all in the south-west quarter of the die, over and round the pin strip, the W-S channel and the west and south copies, while M4 to M7 are lightly used.

Congestion at the W-S channel (top-place-10, top-place-11)
----------------------------------------------------------

The congestion report of top-cts-2 puts 19,877 of the 21,194 overflow in gcells with no capacity, over the west and south copies, where nets had been pushed off the channel. The mirrored west copy had its switch pins at y = 14 to 34 um, so all 292 of them faced the W-S channel, which also carries the strip's 386 nets. A turned copy would put them at the top of its inner edge, but M4 and M6 pins cannot both be on track there, so ``hop_port_ew`` now uses M4 alone (run hpr-5) and the west copy is turned, 7.56 um above the die edge (top-fp-6).

A development run with the new pins on the earlier timing views (top-place-10, in ``build/router_top4``) cut the overflow to 1,799, still in gcells over the partitions at the channel's mouth. The placer had put about 2,000 cells in the strip and the channel: the pin buffers and much of the register block, counters, controller and crossbar. Soft blockages over both now keep logic out, and the clock tree places the region's clock gate at the mouth itself. The real floorplan and placement (top-fp-6, top-place-11) then routed globally with no overflow:

=====  ==========  ==========  =======  ========
Layer  Resource    Demand      Usage    Overflow
=====  ==========  ==========  =======  ========
M2     362,601     162,438     44.8%    0
M3     492,224     239,914     48.7%    0
M4     381,742     123,257     32.3%    0
M5     369,726     103,384     28.0%    0
M6     251,088     47,436      18.9%    0
M7     255,250     14,823      5.8%     0
=====  ==========  ==========  =======  ========

Timing after the RTL changes (top-cts-3, top-cts-4)
---------------------------------------------------

Registering the link event pulses and masking the grant with the restart notice (instead of the requests) took placement from -240.8 ps to -92.1 ps of setup (top-place-11). The tree stage's setup repair then stopped making progress: its first pass ran for over 40 minutes in the timer's arrival search, with every failing endpoint (top-cts-3) and with a tenth of them, so it is left out and setup rests on placement's repair. The cause is not known. In top-cts-3 the region's clock gate had been placed beside the controller, 90 um east of the trunk, and the region's tree reached 631 ps.

Top-cts-4 balanced the branches to the partitions' mean register arrival with a 10 ps lead and stood the region's gate at the channel mouth. After the tree the flow read setup -129.5 ps and hold +5.7 ps at the fast corner, with 39,310 cells, a flat insertion of 612.4 ps and a flat skew of 134.8 ps (estimates). The top's own registers spread over 80 ps and the region's over 109 ps (532 to 612 ps and 487 to 595 ps), which alone rules out 100 ps of flat skew. Global routing read setup at -402.8 ps and hold at -44.2 ps.

First routed top (top-route-1)
------------------------------

With the global route free of overflow, the setup floor for detailed routing went from -300 to -450 ps, so that the layout, power and netlist checks could run on a routed top. The worst path at global routing ran from ``scan_en`` into the register port's ``fabric_clk`` registers, which only the flow times, since sign-off holds ``scan_en`` constant. Detailed routing ended with no violations after about 15 minutes on eight threads, and the final stage filled the rows, streamed the GDS with both partitions merged and extracted the top.

The first whole sign-off run on it found no ``[[crossing]]`` entries at the top and two structure exceptions, which are now listed, and failed where ``signoff/pending`` still held rows from the unrouted top. The second run, with ``--record``, passed 23 checks, left five open under their pending rows and failed only on the stale ``record`` row, which is now removed:

==========================  =================================================================
Check                       Result (top-route-1)
==========================  =================================================================
DRC, LVS, routing, grid     pass (DRC on 97 of the die's 484 windows)
Power, IR                   power pass, 51.5 mW; IR pass over the whole M9 straps, fail at the bump sites (below)
Equivalence, gate sim       pass, 24 of 24
Crossings, structure        pass, with the handshake, held data, straps and resets listed
slack                       setup -154.8 ps (allocator), -156.3 ps (clamp enables to ``loc_out_flit``); hold -24.8 ps (local port to crossbar)
electrical                  560 pins over 0.32 ns of slew at SS; 1,280 hop ports with no buffer at the top
parasitics                  the 1,280 hop port nets have no wire, since each port sits on its partition pin
clocks                      port register skew 81.0 ps against 47.05 ps; clock slew 108.1 ps at the fabric reset synchronizer
rtl                         1,503 registers of the injection buffer differ, round a state register recoded as four bits
==========================  =================================================================

Those two runs fed the IR check over the whole M9 straps, where it passed. Fed at the bump sites that the floorplan writes (``build/router_top/bump_sources.toml``, first in a scratch copy of the configuration for one ``--only ir`` run), the static drop is 0.88% on VDD, 2.94% on VSS and 3.40% on VDD_SW against the top's 1.9%. The worst points are at the region's register files, which the two VDD_SW sites and the fence's own grid feed. The feed points are now ``power.sources`` in ``signoff/router_top.toml``, and the IR miss stands in ``signoff/pending``.

``scripts/check_layout.tcl`` on the final database reads the region at 59.6% (13,297 instances in 4,696 um2), the channels at 11.66, 3.24, 10.80 and 11.66 um, every link pin on its outer edge and 6.3% SLVT over 110,548 flat cells. It fails only on ``hop_port_ew`` at 54.4%. ``scripts/check_clamps.tcl`` finds 273 of 273 region outputs clamped, and ``scripts/scan_flush.sh router_top`` shifted and read back all eleven chains of the final netlist (1,659 s).

``scripts/flat_timing_all.sh router_top`` ran in every corner and mode and failed in each. Its figures do not yet cover the partitions' insides: 5,792 nets of the partition copies found no parasitics in their SPEFs, and only the top's 6,889 clock sinks were counted. On those, the slow corner reads setup -214.6 ps, hold -52.0 ps, an insertion of 725.6 ps at the router reset synchronizer's first stage and 192.1 ps of skew, with 244.4 ps of clock slew at the root of the region's tree.

Not done in this pass: repair after routing at the top, a func_off workload for IR with the region off, and flat timing with the partitions annotated.

Slew and hold ECO on the top (top-route-2)
------------------------------------------

The top now has an ECO stage after routing, like the partitions': it extracts the routed top, routes it globally again, repairs slew with 20% of margin and hold with 6 ps, legalizes only the new and resized cells (joining those on region nets to the fence), reroutes and extracts. Setup repair stays out, as after the tree. On top-route-1 it changed 512 cells, 197 of them in the fence, and detailed routing ended clean. Sign-off (recorded) then reads:

======================  ==========================  ==========================
Item                    top-route-1                 top-route-2
======================  ==========================  ==========================
Setup, func, SS         -154.8 ps, 795 endpoints    -153.7 ps, 790 endpoints
Setup, outputs          -156.3 ps, 129 outputs      -105.7 ps, 129 outputs
Hold, FF                -24.8 ps, 73 endpoints      -6.8 ps, 29 endpoints
Setup, func_off, SS     -154.8 ps                   -161.5 ps (``scan_in[3]`` into ``u_hop_e``)
Slew pins over, SS      560                         129
Port register skew      81.0 ps                     90.4 ps
IR, VSS and VDD_SW      2.94% and 3.40%             2.94% and 3.40%
Region utilization      59.6%                       60.05%
======================  ==========================  ==========================

The remaining slew misses are at the scan enable pins of the injection buffer's staging registers inside the region (0.546 ns). The ECO's cells in the fence took the region 0.05 points over its 60%, which ``scripts/check_layout.tcl`` reports. ``scripts/check_clamps.tcl`` still finds 273 of 273 region outputs clamped. The hand-off views were written again from this database, and ``scripts/scan_flush.sh router_top`` passed on its netlist (eleven chains, 1,563 s).

Third pass from synthesis (top-route-3)
---------------------------------------

The top was rebuilt by ``make final-router_top`` from synthesis at commits ``c39c3d3`` to ``103cf67``, with the hpr-6 partitions and their views written again one corner a session. Five changes went in, each for a cause that top-route-2 showed:

- Synthesis keeps state registers in their RTL encoding (``synth -nofsm``). The injection buffer's ``landing_vc`` had been recoded as four bits, and sign-off's RTL comparison failed round it.
- M8 and M9 carry their 2.0 um straps at 7.142 um instead of 10 um (seven pairs a bump pitch), and each bump feeds every strap of its rail under its 16 um pad. At top-route-2 the region's 26.5 mW spread from two VDD_SW sites through one strap apiece.
- Leaves of the top's own trees that reach their clock more than 15 ps before the common goal get delay buffers in front of their driver. The tree builder does not balance the region's inner clock gates against its ungated leaves, and the local port's input registers had sat 90 ps before the mean. In this pass 211 such buffers went into the region and 1 into the top's other tree, and the region's spread fell from 108 to 61 ps.
- A new cell whose every load is fenced joins the fence, so a buffer on ``scan_en`` into the region stands beside its loads (at top-route-2 one drove 46 loads from 25 um outside, at 0.55 ns of slew).
- The fence allows 14% of growth instead of 12%.

Setup repair after the tree was tried again in a stage of its own (``repair.tcl``, run top-cts-5) and given up. With ``scan_en`` free its worst endpoints were ``scan_en`` paths into the ``fabric_clk`` registers, which sign-off holds constant. With ``scan_en`` and ``test_mode`` held at 0 the worst was a region clock gate's enable, and the first pass did not end in over 10 minutes, with the timer's threads in its tag search. A development session on top-cts-4's tree database had moved every 4 s or so, from -129.5 to -87.5 ps in 180 iterations, so the cause lies in the database or the endpoint and was not found. The repair stage now repairs hold alone. The global route floors are judged with ``scan_en`` and ``test_mode`` at 0, because the first global route stopped on the ``scan_en`` paths (-529.3 ps of setup, -99.8 ps of hold) while the functional figures were -225.0 and -61.3 ps.

==========================  ==================================  ==================================
Stage                       top-route-2 lineage                 top-route-3
==========================  ==================================  ==================================
Placement, setup            -92.1 ps                            -75.7 ps
Tree, setup and hold        -129.5 ps, +5.7 ps (after repair)   -179.7 ps, -82.2 ps (before repair)
Flat estimate after tree    612.4 ps insertion, 134.8 ps skew   612.3 ps, 160.2 ps
Global route                -402.8 ps (scan_en free)            -225.0 ps, -61.3 ps (functional)
Detailed route              0 violations                        0 violations
ECO                         512 cells                           491 cells, 243 in the fence
==========================  ==================================  ==================================

The top's own register tree came out wider than before (429 to 548 ps against 447 to 527 ps before balancing), so the branch delay that matched the partitions' mean left its latest leaves at 613 ps, and the flat insertion stayed over 595 ps.

Sign-off (recorded, run top-route-3):

======================  ==========================  ==========================
Item                    top-route-2                 top-route-3
======================  ==========================  ==========================
rtl                     1,503 registers differ      pass
IR, VDD                 0.88%                       0.89%
IR, VSS                 2.94%                       1.75%
IR, VDD_SW              3.40%                       1.74%
Setup, func, SS         -153.7 ps, 790 endpoints    -195.5 ps, 846 endpoints
Setup, outputs          -105.7 ps, 129 outputs      -147.3 ps, 130 outputs
Setup, func_off, SS     -161.5 ps                   -169.9 ps
Hold, FF                -6.8 ps, 29 endpoints       -6.1 ps, 1 endpoint
Slew pins over, SS      129, worst 0.546 ns         114, worst 0.391 ns
Port register skew      90.4 ps, 267 of 281 over    107.0 ps, 5 of 280 over
Clock slew, TT          103.5 ps                    211.2 ps at ``loc_stop_req``
Region utilization      60.05%                      59.7%
======================  ==========================  ==========================

Three checks closed: the RTL comparison, IR on every rail and the region's utilization. Port register skew now misses only at the clamp enable copies and ``loc_stop_req``, which sit 100 ps after the mean. Setup is worse by 40 ps, because no stage after placement repairs it and the top's tree spreads wider. The worst path runs from the injection buffer's grant register into a region clock gate's enable, and the allocator's credit loop (about 24 gates from one credit flag through the input and output arbiters to the next) still misses by about 150 ps. Placement's repair stops at -76 ps on that loop with ideal clocks, so it needs an RTL change, not more repair.

``scripts/check_layout.tcl`` reads the region at 59.7% (13,627 instances in 4,778 um2), the channels at 11.66, 3.24, 10.80 and 11.66 um, every link pin on its outer edge and 6.9% SLVT over 111,429 flat cells, and fails only on ``hop_port_ew`` at 54.4%. ``scripts/check_clamps.tcl`` finds 273 of 273 region outputs clamped. ``scripts/scan_flush.sh`` shifted and read back the eleven chains of the top's final netlist (2,292 s) and the two of each partition (108 and 109 s, hpr-6 databases).

Flat timing (top-route-3)
-------------------------

``scripts/flat_timing.tcl`` had read the partition SPEFs before the top's, so the top's sections replaced every boundary net, and its clock walk stopped at each partition's ``clk`` pin. It now reads the final netlists and SPEFs, the top's first and each partition's once per copy with ``read_spef -path``, gives the 1,280 hop ports (which have no top wire) a 1 mOhm top section, fails on any loaded net left unannotated, and follows the tree into the partitions. ``tests/cases/spef_drop_nets.sh`` still makes it fail: 36 nets dropped from the ``hop_port_ns`` SPEF leave 72 loaded nets unannotated.

On top-route-3 every loaded net is annotated and 21,603 ``clk`` sinks count (6,887 at the top and 3,679 in each copy). Every session fails:

=========  ========  ==========  =========  =========  =====  ============
Mode       Corner    Setup ps    Hold ps    Insertion  Skew   Clock slew
=========  ========  ==========  =========  =========  =====  ============
func       slow      -195.5      4.6        674.3      174.0  221.8
func_off   slow      -178.6      25.0       674.3      174.0  221.8
func       fast      70.0        -10.6      427.3      135.0  207.0
func       typical   -23.4       6.4        520.9      152.8  211.2
=========  ========  ==========  =========  =========  =====  ============

The latest sink is a clamp enable copy at the top (674.3 ps) and the earliest is in the south partition (500.3 ps). The partitions' own spread is 48 to 68 ps. Hold at the fast corner misses by 10.6 ps on paths across a partition boundary, which neither level's own timing sees. The SDC sets no clock slew limit, so the slew column is a reading. In shift, OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so 12,103 registers go untimed and the session fails on that.

IR with the region off (top-route-3)
------------------------------------

The bench gained ``+test=workload_off``: the local port is taken down through ``LOC_CMD``, and the four hop ports then carry through traffic at line rate with CRC errors on every link both ways. It is not in the sign-off bench list, which holds its limit of twelve runs. ``scripts/activity_func_off.sh`` runs it on the final netlist in Verilator and writes the activity of a 3.77 us window for ``scripts/ir_region_off.tcl`` (137,213 pins, with the region's clock gate output still). ``tests/cases/activity_stuck_link.tcl`` makes it fail.

The check fails: VDD drops 3.24% at the workload against the top's 1.9%, and 4.68% at 1.25 times power with the partitions' share against 3% (3.33% and 4.79% on top-route-2). The worst point is at the south partition. Of the 151 mW on VDD, 135.6 mW is the four partitions' own power, which reaches their M6 pins through the top's M7 straps, so the denser M8 and M9 straps changed little here. The partitions' register files are counted at their power tables' 5.85 mW each, the basis that sign-off uses, and not at the specification's estimates of 2.0 and 1.3 mW.

Not checked here: activity on nets that only partition and register file outputs drive (OpenSTA does not spread activity from a macro's outputs), and the clock pins, which take the SDC's rate.

Setup repair after the tree (top-route-4, in progress at the end of this pass)
------------------------------------------------------------------------------

The setup repair that had seemed to stall after the tree was not stalled. Without ``-verbose``, ``repair_timing`` prints its table only every few thousand moves, and at several seconds a move on this top nothing appeared for 10 to 40 minutes (runs top-cts-3 to top-cts-5). Development sessions on top-cts-5's database after its hold repair, with ``scan_en`` and ``test_mode`` held at 0, moved at once: from -148.8 to -61.7 ps in 19 minutes on 3 threads, as fast on 8, and alike with the 13 clock gate enables excluded. The repair stage therefore repairs setup again, in the functional mode and with ``-verbose``, before hold (commit ``0c94653``).

Run top-cts-6 is that stage on top-cts-5's tree database (``build/router_top_r4``, the same scripts run by hand with ``TOP_BUILD``). It took 47 minutes on 8 threads and repaired 187 of 936 failing endpoints with 992 resized and 226 new cells:

===============================  ==================  ==================
Figure (placement parasitics)    top-cts-5 repair    top-cts-6 repair
===============================  ==================  ==================
Functional setup WNS             -148.8 ps           -40.1 ps
Failing endpoints                936                 433
Setup TNS (flow, scan_en free)   -67,824 ps          -3,881 ps
===============================  ==================  ==================

Its global route (run top-route-4, functional mode) reads -70.7 ps of setup and -21.6 ps of hold with no overflow, against -225.0 and -61.3 ps for top-route-3.

Detailed routing ended clean, and the ECO changed 453 cells. Sign-off was run on top-route-4 for the slack and electrical groups only (``--only slack,clocks,electrical``, not recorded, with ``-D stage`` pointing at ``build/router_top_r4/final``); the clocks group had not ended when this pass was closed:

======================  ==========================  ==========================
Item                    top-route-3                 top-route-4 (partial)
======================  ==========================  ==========================
Setup, func, SS         -195.5 ps, 846 endpoints    -75.6 ps, 671 endpoints
Setup TNS, func, SS     -80.4 ns                    -20.3 ns
Setup, outputs          -147.3 ps, 130 outputs      -76.3 ps, 45 outputs
Setup, func_off, SS     -169.9 ps                   -75.6 ps
Hold, every mode        -6.1 ps, 1 endpoint         pass
Slew pins over, SS      114, worst 0.391 ns         101, worst 0.435 ns
======================  ==========================  ==========================

The worst path is now the allocator's credit loop alone (from an output's credit flag to an input's ``head_drop``). top-route-4 is not adopted in this pass: its whole sign-off, the own scripts and the scan flush (38 minutes at the top) have not run on it.

Fourth pass: port strips, one clock target and the allocator flags (top-synth-5 to top-route-5)
-----------------------------------------------------------------------------------------------

This pass rebuilt the top from synthesis with three changes that need a new netlist or floorplan. The scripts were run stage by stage with ``TOP_BUILD`` set to ``build/router_top_r6``, against the partition views of hpr-6, and the result was then moved to ``build/router_top``. ``make final-router_top`` would rebuild the partitions first, because ``vc_input_buffer`` gained a parameter (default off, so the partitions' logic is unchanged and their sign-off passed again on the new RTL).

RTL. The allocator's input VCs hold registered skid and credit flags and each output port a registered head flag, each worked out a cycle ahead (commit ``fb6d790``). Placement with ideal clocks read +8.4 ps of setup, where the same scripts on the old netlist (a development run in ``build/router_top_r5``) read -40.0 ps and the scan stage -98.8 ps against -2.9 ps.

Floorplan (top-fp-8). Every partition stands 2.16 um in from the die edge that its link pins face, and placement stands one ``BUFx4`` for each of the 1,280 hop ports in its strip, opposite its pin. ``scripts/check_layout.tcl`` follows each link pin through its buffer to the die edge: 320 of 320 buffered ports on every side at the scan stage. The die is 216.864 x 216.0 um (46,843 um2). M7 straps stand at 2.16 um over each partition (112 over each north-south copy and 35 over each east-west copy, with about 2,000 vias each).

Clock tree (top-cts-7, top-cts-8). Every branch is built to 540 ps. The first tree runs (top-cts-7) showed three faults of the method, each fixed before the next run:

- Delaying whole leaves by their mean arrival pushed registers that share a leaf with early ones, such as ``node_y_q`` and the reset synchronizer by their pins at the die edge, from 570 to 618 ps. Only a leaf's early pins are delayed now.
- A list of pin names was passed to ``get_pins`` as one string, so the escaped brackets were read as a glob and most of the early pins matched nothing. Round 2 and 3 then inserted 574 and 464 buffers that changed no arrival.
- One delay buffer over a wide leaf added 119 ps and took the region's latest register to 617 ps. Such buffers are now taken back.

With the region's gate left at its place, its clock pin stands at 384 ps against 546 ps for the register that launches its enable, and that enable missed setup by 163 ps (old netlist). The gates are delayed in front of their clock pins where their registers are early, which none were in this run, so the enable path rests on the new RTL.

======================================  ===============  ===============
Figure, slow corner, flow estimate      top-cts-5        top-cts-8
======================================  ===============  ===============
Flat insertion                          612.3 ps         568.1 ps
Flat skew                               160.2 ps         89.4 ps
Top registers, min to max               513.4 to 612.3   523.1 to 561.4
Controller (clamp copies)               on the registers 535.3 to 565.1
Region                                  509.9 to 571.9   511.9 to 560.8
Setup WNS after the tree                -179.7 ps        -84.5 ps
======================================  ===============  ===============

The two IR figures (top-route-3)
--------------------------------

Sign-off read VDD 0.89% with the region on, and ``scripts/ir_region_off.tcl`` read 3.24% with it off, although the region-on workload is the peak and draws the same partition current through the same M7 straps. Both sides were read on top-route-3:

- Sign-off's top configuration gave the partitions LEF and Liberty but no GDS, so it took them as black boxes with no power. Its VDD script (``build/signoff/router_top/ir/VDD.tcl``) lists the four copies at 0.0 W, the solve reads 16.5 mW on VDD in all, and the M6 to M7 vias over each partition carry 0.2 to 1.0 mA, where a partition at 40.5 mW needs 57.8 mA. The report says as much: the power of the hop port views is only what Liberty and ``power.macro_mw`` state, and the levels check was not applicable. The command worked as its help describes, so this is a fault of the configuration, not a 'tool:' item. The partitions now carry their GDS (commit ``f42a9dc``), so sign-off counts each copy at its own run's power.
- The project's script took each partition's power from its instance table, which leaves out the register files that sign-off adds from ``power.macro_mw``: 33.9 mW where the partition's own run reads 40.5 mW. It now adds them and checks the total against the partition's report within 1% (commit ``4fe5611``, case ``tests/cases/ir_partition_table.sh``, which stops the script).
- With the partitions at 0 W and sign-off's region-on activity, the script reads 16.3 mW and 0.88% at the same cell as sign-off, so the two analyses agree once they draw the same current.

========================================  ==================  =============
Figure, VDD, top-route-3                  As found            Corrected
========================================  ==================  =============
Partition power in the script             33.87 / 33.93 mW    40.47 / 40.53 mW
Region off, workload                      3.24%               3.87%
Region off, 1.25 times with the share     4.68%               5.46%
Region on, func activity (script)         not run             3.87%
========================================  ==================  =============

Nearly all of the drop is at the south partition, and it comes from how the grid solver places a block's current. OpenROAD's solver, which sign-off's ir check also uses, hangs a macro's whole current on the midpoints of its supply pin shapes. On ``u_hop_s`` the M6 pin segments carry 0.01 mA at their ends and 1.4 to 3.1 mA at x = 138 um, the partition's centre line. A scratch run with the current spread along the pins read 1.83 mV at ``u_hop_s`` against 27.10 mV, and 0.91% worst on the die. The partition's own sign-off treats its pins as ideal along their length, so the lumped figure overstates the drop across the top's M7. M7 over the partitions was made five times as dense (2.16 um) in top-fp-8; a grid-only estimate with the partitions' current alone put ``u_hop_s`` at 2.23% lumped (3.85% with the kit's M7) and 0.08% spread.

Routing with the port strips (top-route-5, top-place-14, top-route-6)
---------------------------------------------------------------------

The first build with port strips overflowed global routing by 23,982, nearly all on M2 and M3 (top-route-5, the ``b738b8c`` variant; the ``fb6d790`` variant was stopped at the same stage):

=====  ==========  ========  ========
Layer  Resource    Demand    Overflow
=====  ==========  ========  ========
M2     390,776     190,755   8,075
M3     515,042     291,701   12,349
M4     403,049     145,997   3,002
=====  ==========  ========  ========

The congestion report put the overflow in gcells over the partitions, with a capacity of 0. The placer had put about 660 cells of logic, registers and clock buffers in the strips, since their rows were free, and each of their nets had to cross a partition to reach the centre. The port buffers are now made before global placement and held with an exclusive region over the four strips. New cells on their nets join it at every legalization. The ``fb6d790`` variant of this placement then stopped on the placement check, with one clamp just outside its band (top-place-14), so cells outside every box of their region are now pulled back into one before a second legalization. That variant was not continued. The ``b738b8c`` variant (top-route-6) ran on:

==================================  ==============  =============
Figure, slow corner                 top-route-3     top-route-6
==================================  ==============  =============
Setup after the tree                -179.7 ps       -70.4 ps
Setup after repair                  no repair       -28.8 ps
Global route overflow               0               0
Functional setup, global route      -225.0 ps       -28.2 ps
Detailed route violations           0               0
ECO cells new or resized            491             179
==================================  ==============  =============

The repair stage took 4 minutes on this netlist, where the ``fb6d790`` netlist on the first strip floorplan took 33 minutes to reach -40.8 ps.

Sign-off of top-route-6
-----------------------

The first sign-off run on top-route-6 gave SIGNOFF FAIL: ir, drc, parasitics and levels failed outside the pending list. Parasitics failed only because its pending row no longer failed (every loaded net now has a wire). Levels failed because the partitions' own sign-off was recorded before the top's RTL changed, so both partitions were signed off again on the current RTL (PASS, 28 checks each). DRC found 150 markers of V7.AUX.1 at the fence's west edge, ``V7 must be inside M7 and M8``: pdngen had put a via row at the end of a core M8 strap that the fence cuts, over a fence M7 strap that it overlaps by 31 nm. The same test on the database found 18 more at the ends of the M7 straps over the west partition. The final stage now removes every M7 to M8 supply via that its straps do not both enclose (28 vias). IR failed at 2.28% on VDD and 2.31% on VSS, because sign-off now counts the partitions' own power (see the previous section). The second run (commit ``0b5bee7``, recorded in ``runs/signoff.csv``) gives SIGNOFF OPEN with 25 checks passing, DRC and levels among them, and ir, slack, clocks and electrical open in ``signoff/pending``.

=============================  ==========================  ==========================
Item                           top-route-3                 top-route-6
=============================  ==========================  ==========================
Setup, func, SS                -195.5 ps, 846 endpoints    -40.4 ps, 68 endpoints
Setup, func_off, SS            -169.9 ps                   -40.9 ps
Setup at the outputs           -147.3 ps, 130 outputs      met
Hold, every mode               -6.1 ps, 1 endpoint         met
Slew pins over 0.32 ns         114, worst 0.391 ns         3 at FF, worst 0.3203 ns
Hop ports with a top buffer    0 of 1,280                  1,280 of 1,280
Port register skew             107.0 ps                    53.5 ps
Clock slew, TT                 211.2 ps                    90.9 ps
IR VDD / VSS / VDD_SW          0.89 / 1.75 / 1.74%         2.28 / 2.31 / 1.78%
                               (partitions at 0 W)         (partitions at 40.5 mW)
Power                          52.1 mW (top alone)         215 mW
Flat insertion / skew, SS      674.3 / 174.0 ps            619.4 / 110.1 ps
Flat hold, FF                  -10.6 ps                    +1.0 ps
Region utilization             59.7%                       58.8%
=============================  ==========================  ==========================

The project's checks on top-route-6: the layout check fails only on ``hop_port_ew``'s 54.4%, the clamp search passes (273 of 273), the UPF check passes (the fenced cells now carry ``u_local`` names), the scan flush passes through all 11 chains in 1,909 s, four-state reset passes, and IR with the region off reads 2.14% (fail). These ran on the database before the via removal, which changed no signal. The activity script's annotation fell to 94.87% against its 95% bar, because the port buffers put 5,354 pins on nets that a partition drives, which the dump cannot see. Those are now left out of the measure (98.09%).

The four-state isolation run on the routed netlists (``xcheck_isolation.sh --netlist``), which passed on top-route-3, fails on top-route-6 in both of its runs. In the reset run the region outputs read unknown at 56 ns and the link word of port 0 is unknown from 112 ns (``xxXxXfc0...``), and no flit is sent. The RTL form passes. The cause has not been traced: the clamp search and the UPF check pass on the same database, so the unknown may come from the netlist form's set-up (the new port buffers or the renamed fenced cells) as well as from the layout.

Flat timing of top-route-6 times 21,635 clock sinks with 0 untimed registers in every mode. Its worst setup at SS (-170.7 ps) is the scan entry of ``u_hop_e``'s chain inside the partition, which sign-off reads through the partition view at -40.9 ps. The routed insertion (619.4 ps) lies 51 ps above the tree stage's estimate (568.0 ps), so the target needs that margin or the estimate the routed wires.

Fifth pass: leaf groups, the ECO's own setup repair and chain inputs (top-cts-10, top-route-7)
---------------------------------------------------------------------------------------------

This pass kept top-route-6's netlist, floorplan and placement and rebuilt the top from its clock tree, against the hpr-6 partition views. The stages ran by hand with ``TOP_BUILD`` set to ``/var/cache/quabbin-rtl/router_top_r8`` from a clean worktree, and the result was then copied to ``build/router_top``.

Partitions (hpr-7, not adopted). Both partitions were rebuilt with a third of the cycle for their switch outputs instead of 40%, and without the timing-driven placer's kept virtual repair, which had left 327 ``BUFx12f`` chain buffers on ``scan_en`` in ``hop_port_ew``. ``hop_port_ew`` met timing at 54.2%, but ``hop_port_ns`` reached 55.1% and missed setup by 3.4 ps and hold by 2.8 ps, and ``sw_credit_vc`` left ``hop_port_ew`` only 18 ps sooner after its register clock. Both changes were taken back, and the partitions stay at hpr-6. The shared ECO steps (``flow/lib/eco_steps.tcl``) ran in both rounds of both partitions without a routing violation.

Tree (top-cts-10). Early pins that share a leaf with later ones now get one delay buffer for each group of at most 12 pins within 15 um, and a pin that its buffer makes late goes back to the leaf alone. The estimate's figures stayed those of top-cts-9 (flat insertion 568.0 ps, skew 89.4 ps), with 121 delay buffers in the region's first round and 34 pins taken back. A further tree aimed 45 ps early on its estimated wires, to allow for the routed tree's lateness (top-cts-11). It moved the north, south and west branches and the top's registers, but not the region, whose gated subtree ends at 556 ps by itself, nor the east partition, which has no head delay to take out. Its estimated skew rose to 115.4 ps, and it was stopped before routing.

ECO. Three steps are new. The leaf rounds run again on the extracted wires (6 region buffers, 26 pins taken back). Setup is repaired with sign-off's func constraints, where ``scan_en`` is held at 0 and the chain inputs are false for setup, because the flow's own mode (``scan_en`` free) has paths at -431.7 ps that held the repair. Slew keeps 30% margin, since the fast corner's input capacitances lie about 25% above the slow corner's. Two faults of the first version were fixed before this run: the groups were named from STA's unescaped names and held 26 of about 6,900 pins, and ``insert_buffer`` crashed in the legalizer (``Opendp::pointOffMacro``) until a locked ``detailed_placement`` had built its grid.

::

    flow: eco: func mode, setup WNS -26.9 ps (slow)
    [INFO RSZ-0099] Repairing 22 out of 113 (20.00%) violating endpoints...
    flow: eco: func mode after setup repair, setup WNS -16.4 ps (slow)
    flow: eco: 436 cells new or resized
    flow: eco: detailed route: 0 violations

The same ECO on top-route-6's routed database (top-route-8, a development run in ``/var/cache/quabbin-rtl/router_top_r6e``) took func from -30.7 to -7.1 ps before its reroute. It was not finished, because its tree still has the wide leaf whose clock slew failed.

Scan chain inputs. Sign-off's functional modes now set setup from ``scan_in`` false, with hold still timed, and ``scripts/check_scan_inputs.tcl`` shows on each level that each chain input reaches only scan inputs, through buffers, of flops whose scan enable is then held at 0, and that every SDFH next-state function ignores SI while SE is 0 (PASS on hop_port_ns, hop_port_ew and router_top; ``tests/cases/scan_inputs_faults.tcl`` makes it fail twice). The crossing search then takes the chain inputs as asynchronous, so ``signoff/router_top.toml`` lists them as a static crossing in func and func_off.

=============================  ==========================  ==========================
Item                           top-route-6                 top-route-7
=============================  ==========================  ==========================
Setup, func, SS                -40.4 ps, 68 endpoints      -19.1 ps, 19 endpoints
Setup, func_off, SS            -40.9 ps (scan entry)       -19.1 ps, 15 endpoints
Hold, every mode               met                         met
Slew pins over 0.32 ns         3 at FF, 0.3203 ns          0
Port register skew             53.5 ps                     54.6 ps
Clock slew, TT                 90.9 ps, 29 pins            85.8 ps, 28 pins
IR VDD / VSS (sign-off)        2.28 / 2.31%                2.27 / 2.31%
Flat setup / hold              -170.7 / +1.0 ps            -13.4 / +1.0 ps
Flat insertion / skew, SS      619.4 / 110.1 ps            628.7 / 120.7 ps
Four-state run, netlists       fail                        pass
=============================  ==========================  ==========================

The remaining setup path runs from a partition's ``sw_credit_vc`` through about 16 gates of the allocator into a registered ready flag (``u_alloc.g_input[2].u_input.ready[2]``), where the repair found no further move. The clock slew now fails at ``u_local.u_inject.out_flit[23]``, on a leaf net of six loads driven by a ``BUFx8``, and at ``u_ctrl.drop_local`` in func_off. Two of that leaf's loads are the ``wclk`` and ``rclk`` pins of the injection buffer's register file, 25 fF each in its Liberty, because the tree stage hangs each region register file clock pin on the nearest leaf. The partitions give each register file clock pin a ``BUFx8`` of its own, and the top's region needs the same (not yet done). Flat insertion is set by the north partition, whose branch reaches its pin 24 to 40 ps later routed than estimated, and the skew by that and the region's early pins.

Hand-off views of hpr-6 and top-route-7
---------------------------------------

``make handoff`` would first rebuild both partitions, because their stamps changed with the shared ECO steps and the ``vc_input_buffer`` parameter, so its recipes were run by hand on the present databases (hpr-6 and top-route-7) from a clean checkout at commit ``ae362a4``: three Liberty views a level, each in a session of its own, the LEF, the netlist and the GDS, SPEF at the slow, typical and fast corners, the SDC of every mode and the UPF. ``scripts/handoff_manifest.tcl`` then listed 40 files and passed (``PASS handoff manifest: 40 files, commit ae362a4 (clean tree)``). Its output is kept as ``runs/handoff_manifest.csv``. The commit it names is that of the checkout that wrote the views, while the databases come from the flow at ``dffeb62`` (hpr-6) and ``67c131e`` (top-route-7).
