Integration notes
=================

Quabbin-RTR is delivered as one hard block, ``router_top``, with its four hop port partitions already placed inside it. You place sixteen copies in a 4x4 mesh on the active interposer, one under each compute chiplet, tie each copy's ``node_x`` and ``node_y`` to its column and row, and abut an interposer PHY on every edge that faces a neighbour.

This page describes release 1.7 (see the releases page), which is signed off: every level gives SIGNOFF PASS and flat timing across the hierarchy passes at every corner and mode. The items still open are listed at the end of this page. Every figure here names the run that produced it, and comes from the release run rel-11 unless another run is named; the comparison of the partition views with flat timing below is rel-4's.

Outline and pins
----------------

The block is 216.864 x 216.0 um (run top-fp-8). Signals are routed on M1 to M7, and M8 and M9 carry power only. Each hop port partition stands 2.16 um in from its own edge, and the link pins of a port lie on that edge and nowhere else, each with a port buffer of the top between it and the partition. Every other signal pin is in a strip along the south edge, west of the south partition.

=====  =================================================================  =====  =====
Edge   Pins                                                               Layer  Count
=====  =================================================================  =====  =====
North  ``hop_n_rx_word[159:0]``, ``hop_n_tx_word[159:0]``                 M5     320
East   ``hop_e_rx_word[159:0]``, ``hop_e_tx_word[159:0]``                 M4     320
South  ``hop_s_rx_word[159:0]``, ``hop_s_tx_word[159:0]``                 M5     320
South  clocks, resets, ``loc_*``, ``ahb_*``, straps, test and scan pins,  M5     387
       from x = 0.5 um to x = 63.0 um    
West   ``hop_w_rx_word[159:0]``, ``hop_w_tx_word[159:0]``                 M4     320
=====  =================================================================  =====  =====

Take the pin positions from the LEF abstract. Each link pin lies opposite the partition pin that it feeds, across the port strip, and bit i of the received and transmitted words stand side by side. Bit 0 is at the west end of the north and south edges, at the south end of the east edge and at the north end of the west edge, because the west partition is turned by 180 degrees. Place the PHY's pins to meet the block's. The meaning of every pin is in the interface page.

Links and PHYs
--------------

The link word is registered on both sides of the PHY. The link rules hold for any PHY delay up to 8 cycles each way and for a far end that answers in any number of cycles. The throughput and latency of the specification also assume at most 8 cycles each way between the pins of two neighbouring routers. A longer path needs larger values of ``REPLAY_TIMEOUT`` (96 cycles) and ``RESET_CYCLES`` (48 cycles), and it lengthens the credit round trip, which lowers the rate of a single VC.

A PHY must drive all-zero words while it has no valid data. The CRC's initial value makes such a word a CRC error, so it is never taken for a running router.

Clocks
------

The router clock ``clk`` enters at the south-west corner, at (0.54, 0) um on M5, where the package clock bump lands. ``fabric_clk`` is asynchronous to ``clk``, enters at (40.91, 0) um and runs the register port alone. In scan shift both clocks run at 100 MHz.

The specification allows at most 595 ps of insertion delay from the ``clk`` pin to any register or macro at the slow corner, and 100 ps of skew, so that neighbouring routers see matching edges at their links. The measured tree meets the insertion limit with 34.6 ps to spare and the skew limit with 27.5 ps at the slow corner. The figures below are from flat timing of the whole hierarchy (``scripts/flat_timing_all.sh``, run rel-11), over 21,635 ``clk`` sinks in the top and all four partition copies, in the func mode:

=======  =================  =================  =========
Corner   Earliest sink      Latest sink        Skew
=======  =================  =================  =========
slow     487.9 ps           560.4 ps           72.5 ps
typical  357.0 ps           422.9 ps           65.9 ps
fast     278.9 ps           342.5 ps           63.6 ps
=======  =================  =================  =========

The tree is built to one target arrival of 505 ps at the slow corner and to 90 ps of flat skew. Each partition branch ends in a buffer beside the partition's clock pin whose size aligns the middle of the partition's clock sinks with the latest partition's, whole delay buffers then align the ends of the branches at the tree stage and again on the routed wires in each ECO round, and the top's clock nets are routed on M4 to M7 (see the top floorplan page, clock skew budget). The latest sink is a register of the west partition at the slow corner (``u_port.u_replay_buffer.credit_code[31]_reg``) and a switch-side register of the east or west partition at the typical and fast corners; the earliest is a register of the north partition at the slow corner and a local port register at the typical and fast corners. The west branch reads 499.4 to 560.4 ps at the slow corner, the north one 487.9 to 553.0 ps. Release 1.6 read 485.3 to 577.1 ps, 91.8 ps of skew (rel-9), with the north branch late by a delay buffer that its last ECO round had estimated at half its routed delay. Release 1.5 read 461.8 to 565.2 ps, 103.4 ps of skew (rel-8), and release 1.4 489.4 to 577.7 ps, 88.2 ps (rel-7). In release 1.2 (target 515 ps) the slow corner read 494.0 to 596.0 ps, 102.0 ps of skew; in release 1.1 (target 500 ps) 484.1 to 600.1 ps, 116.0 ps, and in release 1.0 (target 540 ps) 543.2 to 634.5 ps.

Because every router has the same tree, two neighbours see the same insertion delay as long as the package delivers their clock edges together. The skew inside one block still counts against every link path.

Port budgets
------------

Every input and output is registered next to its pin, except the clocks, the resets, ``test_mode`` and the scan ports. The budgets below are the part of the cycle that lies outside the block: an input arrives that long after the clock edge, and an output must be at the pin that long before the next edge. They count from the mean clock arrival at the block's registers, not from the clock pin, and the SDC of each mode names the register pin that stands for that mean. Every minimum delay is 0.

======================  ========================================================  ==========  ======  =========  ======
Interface               Pins                                                      Clock       func    func_off   shift
======================  ========================================================  ==========  ======  =========  ======
Hop links               ``hop_*_rx_word``, ``hop_*_tx_word``                      clk         376 ps  376 ps     3.0 ns
Local port data         ``loc_in_valid``, ``loc_in_flit``, ``loc_in_credit*``,    clk         470 ps  not timed  3.0 ns
                        ``loc_out_valid``, ``loc_out_flit``, ``loc_out_credit*``
Local port handshake    ``loc_stop_ack``, ``loc_ready``, ``loc_stop_req``         clk         470 ps  470 ps     3.0 ns
Register port           ``ahb_*``                                                 fabric_clk  1.2 ns  1.2 ns     3.0 ns
Straps and test inputs  ``node_x``, ``node_y``, ``scan_en``, ``test_mode``        clk         470 ps  470 ps     3.0 ns
Scan inputs             ``scan_in[9:0]``                                          clk         470 ps  470 ps     3.0 ns
                        ``scan_in[10]``                                           fabric_clk  470 ps  470 ps     3.0 ns
Scan outputs            ``scan_out[9:0]``                                         clk         100 ps  100 ps     3.0 ns
                        ``scan_out[10]``                                          fabric_clk  100 ps  100 ps     3.0 ns
======================  ========================================================  ==========  ======  =========  ======

The clock periods are 941 ps for ``clk`` and 2.5 ns for ``fabric_clk`` in func and func_off, and 10 ns for both in shift. Uncertainty is 28 ps for setup and 8 ps for hold, and cell and wire delays carry 5% each way. The hop pins are driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF in func and func_off. Every other pin, and every pin in shift, is driven by a BUFx2_ASAP7_75t_R and loaded with 8 fF. ``rst_n`` and ``fabric_rst_n`` must reach their synchronizers within one period of their own clock and have no hold requirement. ``scan_en`` and ``test_mode`` are held at 0 in func and func_off and at 1 in shift. Sign-off holds the hop, local port and register port pins to the same budgets, drivers and loads in its own port table.

The local port's data pins are not timed in func_off, because the chiplet above is dark. The handshake pins stay on VDD and keep their budget.

The scan inputs keep their hold check in func and func_off, but setup from them is a false path there. With ``scan_en`` at 0 every scan flop takes its functional input, and ``scripts/check_scan_inputs.tcl`` shows on each routed level that each ``scan_in`` reaches only scan inputs, through buffers, of flops whose scan enable is then held at 0, and that every SDFH next-state function ignores SI while SE is 0.

Resets
------

``rst_n`` and ``fabric_rst_n`` each assert asynchronously and release through a two-stage synchronizer and a fan-out register in their own domain. Keep both clocks running while their reset is asserted, because every register behind a synchronizer is reset synchronously.

================  ==========================  ===========================================================
Reset             Minimum length              Clears
================  ==========================  ===========================================================
``rst_n``         16 cycles of ``clk``        the router side: hop port link layers, allocator, crossbar,
                                              local port controller (port OFF, region held in reset)
``fabric_rst_n``  8 cycles of ``fabric_clk``  the register port
================  ==========================  ===========================================================

The two resets are independent. You can release them in either order, and pulse either one while the other domain runs. A domain leaves its reset on the fourth rising edge of its clock after the pin rises, and the register port accepts a transfer whose address phase is sampled on that edge. An AHB-Lite master on ``fabric_rst_n`` must leave its reset through a synchronizer at least as deep. A register access that meets either reset has the outcome that the interface page gives under the register port.

Bring a router up in this order:

1. Power VDD. VDD_SW may stay off.
2. Start ``clk`` and ``fabric_clk``, and assert both resets for at least their minimum lengths.
3. Release the resets. Each hop port sends all-zero words for 48 cycles and then brings its link up with the INIT handshake on its own, once the neighbour is out of reset too.
4. The local port is OFF after ``rst_n``. Bring it up with the power-up sequence below once the chiplet is ready.

Local port power
----------------

The local port and its four register files sit in a fenced region on VDD_SW, which the package regulator switches off when the chiplet above is dark. Through traffic continues on VDD while the port is off, and flits routed to the dark chiplet are dropped and counted in ``LOC_DROPS``. Every output of the region passes an AND clamp on VDD, and the clamps are closed whenever the port is not ON or DRAIN. ``test_mode`` = 1 opens them in every state.

=========  ===============  ==============  =================  ======  =========================
State      ``LOC_STATUS``   ``loc_ready``   ``loc_stop_req``   Clamps  Region
=========  ===============  ==============  =================  ======  =========================
OFF        0                0               1                  closed  in reset, clock stopped
WAKE       1                0               1                  closed  reset for 16 cycles, then
                                                                       running
ON         2                1               0                  open    running
DRAIN      3                1               1                  open    running
ISOLATE    4                0               1                  closed  running, for one cycle
=========  ===============  ==============  =================  ======  =========================

To power the port down:

1. Write ``LOC_CMD`` = 1. The command is taken only in ON, and the port moves to DRAIN.
2. The router raises ``loc_stop_req`` and drops every new packet bound for the chiplet. The chiplet finishes the packet that it is sending on each VC, starts no new one, and raises ``loc_stop_ack``. It keeps accepting flits and returning credits.
3. Once ``loc_stop_ack`` is 1, both local buffers are empty and every injection credit has been returned on the pins, the port passes ISOLATE, which closes the clamps, and reaches OFF, where ``loc_ready`` is 0 and the region is held in reset with its clock stopped.
4. Poll ``LOC_STATUS`` until the state is OFF (0), and only then switch VDD_SW off at the regulator.

To power the port up:

1. Switch VDD_SW on and wait until the rail is stable.
2. Write ``LOC_CMD`` = 2. The command is taken only in OFF, and the port moves to WAKE.
3. The region's clock starts, its reset is held for 16 cycles and released, and four cycles later the clamps open and the port reaches ON. ``loc_ready`` rises and ``loc_stop_req`` falls.
4. Poll ``LOC_STATUS`` until the state is ON (2).

After ``loc_ready`` rises the router returns ``INJECT_CREDITS`` (128 / ``NUM_VCS``, rounded down) injection credits for every VC, at most one a cycle, and the chiplet returns one ejection credit for every free slot of its own buffer. While ``loc_ready`` is 0 the chiplet sends no flit and no credit, and forgets its injection credits and any packet that it had started. It lowers ``loc_stop_ack`` when ``loc_stop_req`` falls. A chiplet that never raises ``loc_stop_ack`` holds the port in DRAIN, and the power-down does not complete. Writes to ``LOC_CMD`` and reads of ``LOC_STATUS`` cross into ``clk`` and are answered with the wait states that the interface page gives under the register port.

Scan
----

The block has eleven scan chains, each with its own ``scan_in`` and ``scan_out`` pin. No chain changes clock domain, and the region's chain leaves it through a clamp. For scan, set ``test_mode`` = 1, which opens the clamps and lets ``scan_en`` drive the clock gates, keep VDD_SW on, and shift with both clocks at 100 MHz.

=====  ======================================  ==========  ==========
Chain  Registers                               Clock       Length
=====  ======================================  ==========  ==========
0, 1   ``u_hop_n``, its chains 0 and 1         clk         1836, 1835
2, 3   ``u_hop_e``, its chains 0 and 1         clk         1836, 1835
4, 5   ``u_hop_s``, its chains 0 and 1         clk         1836, 1835
6, 7   ``u_hop_w``, its chains 0 and 1         clk         1836, 1835
8      always-on ``clk`` registers of the top  clk         4558
9      the VDD_SW region                       clk         2309
10     ``fabric_clk`` registers                fabric_clk  85
=====  ======================================  ==========  ==========

The lengths are those of run top-route-3 and hpr-6. ``scripts/scan_flush.sh`` shifted a pattern through all eleven chains of top-route-6's netlist and read every bit back.

Supplies and bumps
------------------

The block has three supplies: VDD for every always-on cell, including the partitions, the clamps and the controller, VDD_SW for the local port region, and VSS. The slow corner is 0.63 V at 100 C and the fast corner 0.77 V at 25 C. The grid is fed at the bumps alone, on M9, through 2.0 um straps at a 7.142 um pitch. Each rail has its own bump grid at a 50 um pitch, and the VSS grid is offset from the VDD grid by 25 um in x and y. Two sites of the VDD grid lie over the region and carry VDD_SW. The sites of run top-route-6 are:

======  =====  ====================================================================
Rail    Sites  Centres (um)
======  =====  ====================================================================
VDD     14     x = 14.1, 64.1, 114.1, 164.1 and y = 39.1, 89.1, 139.1, 189.1,
               except the two VDD_SW sites
VDD_SW  2      (64.1, 89.1) and (114.1, 89.1)
VSS     16     x = 39.1, 89.1, 139.1, 189.1 and y = 14.1, 64.1, 114.1, 164.1
======  =====  ====================================================================

The specification's static IR-drop limit is 3% per rail at 1.25 times peak power. It is shared as 0.5% inside a partition and 1.9% at the top, because the drops of the two levels add. At peak power the partitions drop 0.20 to 0.36% (rel-9). Sign-off reads 0.97% on VDD, 0.98% on VSS and 0.51% on VDD_SW at the top, which is 1.84%, 1.85% and 0.64% at 1.25 times power with the partitions' share, within 3%. Sign-off's grid solver hangs each partition's whole current on one node at the partition's centre. ``scripts/ir_spread.tcl`` solves the same grid with each partition's current entering along its own M6 supply pins, as it does in the layout, and reads VDD 0.77%, VSS 0.76% and VDD_SW 0.49%. With the region off, the spread model reads 0.55% on VDD and 0.52% on VSS, and ``scripts/ir_region_off.tcl``, which lumps the current as sign-off does, reads 0.91% on VDD (1.76% at 1.25 times power with the partitions' share). The top floorplan page holds the table. All IR figures are estimates, for the reasons in the next section. At the kit's placeholder register file power, sign-off read 2.27% on VDD and 2.31% on VSS (rel-7).

Register file views
-------------------

The kit gives the register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) an abstract and a typical Liberty view only, and no layout. The following therefore rest on estimates:

- Timing at the slow and fast corners on every path through a register file, inside the partitions and in the local port. The same typical view serves every corner, and the SDC derates its delays by 10% each way. Every port of the block is registered away from the register files, so the boundary arcs of the Liberty views do not pass through them.
- Power and IR drop. Every register file counts at the specification's estimate alone, 2.0 mW for a 128x64 and 1.3 mW for a 64x64. The kit's Liberty carries placeholder power tables that give each copy about 5.85 mW at the workload, whatever its size, so sign-off and the IR scripts read a view of each register file with the kit's pins and timing arcs and no power (``make regfile-views``), and the estimate enters through sign-off's ``power.macro_mw``. Sign-off's timing reads the same with either view. The block draws 99.1 mW at the workload, the partitions included (rel-9), and that figure and every IR figure above rest on these estimates. One row of the IR table on the top floorplan page keeps the kit's tables, as a measure of how much the figures depend on them.
- The GDS, in which each register file is an empty cell. Your chip-level DRC and LVS must take the register files as abstracts or replace them with real layouts.

Hand-off files
--------------

``make handoff`` writes every level's views to ``build/handoff/NAME/`` from the level's final database, and builds that database first if it is out of date. It then writes ``build/handoff/manifest.csv``, which lists every file with its level, kind, corner or mode, size and SHA-256, and the commit that wrote it, with a note when the checkout differed from that commit. ``make signoff`` writes it before any sign-off run that records its figures, since ``--record`` rewrites the committed ``runs/signoff.csv``, so that a release run's manifest names its commit with a clean tree. ``scripts/handoff_manifest.tcl`` writes it and fails when a file is missing or empty.

=============  ============================  ===================================================================
Kind           File                          Notes
=============  ============================  ===================================================================
GDS            ``NAME.gds``                  the top's GDS holds both partitions merged
LEF            ``NAME.lef``                  abstract with the occupied layers bloated
Liberty        ``NAME_slow.lib``,            one corner a session, from an SDC without driving cells, with the
               ``NAME_typical.lib``,         propagated tree of the level
               ``NAME_fast.lib``
Clock arrival  ``NAME_clock.txt``            mean, earliest and latest clock arrival at the level's registers,
                                             and the earliest and latest over every sink that flat timing
                                             counts (both clock pins of each register file too), slow corner
Netlist        ``NAME.v``                    with supply pins, taps and fill, as in the GDS
SPEF           ``NAME_slow.spef``,           one OpenRCX extraction of the final database (see below)
               ``NAME_typical.spef``,
               ``NAME_fast.spef``
SDC            ``NAME_func.sdc``,            one file a mode, as the timer holds it (see below)
               ``NAME_shift.sdc``, and
               ``router_top_func_off.sdc``
UPF            ``NAME.upf``                  power intent, copied from ``flow/upf``
=============  ============================  ===================================================================

A timer that reads the netlist warns that the register files' Liberty has no supply pins, which does not affect timing.

The UPF files are written to IEEE 1801 version 2.1, and no installed tool reads them whole. OpenROAD's ``read_upf`` stops at the first command that it does not know (``upf_version``), and given the commands one at a time it takes the power domains and the main part of the output isolation rule, 1 of the partition's 11 commands and 3 of the top's 29. Where a form exists that both the standard and ``read_upf`` accept, the files use it: the scope domains are created with ``-elements {.}``, and the isolation rule comes in two commands, the second an ``-update`` with the isolation supply and the clamp instances. ``scripts/check_upf.tcl`` reads every command with the project's own parser, holds it to the layout and checks that what ``read_upf`` recorded agrees with it. The supplies, power states, isolation supply and clamp instances are checked by that parser alone, so read the files with your own power-intent tool before you rely on them.

The kit's extraction rules hold one model, so the three SPEF files of a level are identical and only the Liberty corner changes the delays. Each SPEF matches the one that sign-off extracts from the same database in everything but its date line.

Each SDC is written by ``write_sdc`` after the source constraints are read with the mode set, on the final database with its routed parasitics. Its loops and mode tests are resolved, and each port budget names its reference register pin, so the file needs neither the flow nor the sign-off helpers. Times are in ps and loads in fF. The reference register is the one nearest the mean clock arrival at both the slow and the fast corner, while sign-off chooses one a corner. Read back with the hand-off netlist and SPEF (``hop_port_ns`` of hpr-6 and ``router_top`` of top-route-3, func at the slow and fast corners, and the top's func_off at the slow corner), the files give sign-off's worst setup slack within 1.3 ps and its worst hold slack within 4 ps. At the top the hold figures read up to 4 ps better than sign-off's, so judge a hold path that close with sign-off.

Partition views against flat timing
-----------------------------------

Sign-off times the top with the partitions as Liberty views. ``scripts/flat_timing_all.sh`` times the same database flat, with every partition copy's netlist and SPEF. On top-route-3, with the hpr-6 partitions, the two agree on every path inside the top, and differ on paths that enter or leave a partition. On top-route-6 the same held for the scan entry of ``u_hop_e``, which sign-off read at -40.9 ps (func_off) and flat timing at -170.7 ps (func). Setup from the chain inputs is now false in the functional modes. On rel-4 the two timers read the worst figures below, so across the whole block the views read setup up to 1.5 ps worse than flat timing at the slow corner and up to 6.6 ps worse at the typical and fast corners, and hold within 4.5 ps:

========  =======  ===============  ===========  ==============  ==========
Mode      Corner   Setup, sign-off  Setup, flat  Hold, sign-off  Hold, flat
========  =======  ===============  ===========  ==============  ==========
func      slow     -0.03 ps         +1.5 ps      +11.2 ps        +13.1 ps
func      typical  +119.8 ps        +120.6 ps    +9.2 ps         +8.6 ps
func      fast     +157.5 ps        +157.7 ps    +5.8 ps         +3.8 ps
func_off  slow     -0.03 ps         +1.5 ps      +23.8 ps        +22.2 ps
func_off  typical  +145.4 ps        +149.8 ps    +14.9 ps        +14.9 ps
func_off  fast     +200.1 ps        +206.7 ps    +8.3 ps         +3.8 ps
========  =======  ===============  ===========  ==============  ==========

In release 1.1 (rel-3) they differed by at most 18.1 ps of setup and 11.1 ps of hold, and in release 1.0 (rel-2) by at most 23 ps of setup and 8.4 ps of hold.

The path-by-path table is that of top-route-3:

==========================================================  ============  =========  =========  ==========
Path                                                        Mode, corner  Sign-off   Flat       Difference
==========================================================  ============  =========  =========  ==========
Worst setup, into a region clock gate enable                func, SS      -195.5 ps  -195.5 ps  0
Setup, allocator credit loop (``head_drop[3]``)             func_off, SS  -169.9 ps  -169.9 ps  0
Setup, ``scan_in[3]`` into the head of ``u_hop_e`` chain 1  func, SS      -60.1 ps   -180.6 ps  -120.5 ps
The same path                                               func, TT      +88.8 ps   -23.4 ps   -112.2 ps
The same path                                               func, FF      +163.2 ps  +70.0 ps   -93.2 ps
Hold, ``hop_e_rx_word[152]`` into ``u_hop_e``               func, FF      +7.4 ps    -10.6 ps   -18.0 ps
Hold, ``u_hop_s`` ``sw_notice_tail`` into the allocator     func, FF      +6.9 ps    -6.9 ps    -13.8 ps
==========================================================  ============  =========  =========  ==========

Across a partition boundary the views were then optimistic, by up to 18 ps of hold and up to 121 ps of setup. The setup difference was on the scan chain entries of ``u_hop_e``, which carry data only in shift, and the cause of the difference has not been traced. The worst figures of top-route-3, over every endpoint, were:

========  =======  ===============  ===========  ==============  ==========
Mode      Corner   Setup, sign-off  Setup, flat  Hold, sign-off  Hold, flat
========  =======  ===============  ===========  ==============  ==========
func      slow     -195.5 ps        -195.5 ps    +8.0 ps         +4.6 ps
func      typical  +17.2 ps         -23.4 ps     +9.7 ps         +6.4 ps
func      fast     +115.1 ps        +70.0 ps     -6.1 ps         -10.6 ps
func_off  slow     -169.9 ps        -178.6 ps    +35.0 ps        +25.0 ps
func_off  typical  +83.0 ps         -24.6 ps     +18.8 ps        +6.4 ps
func_off  fast     +154.7 ps        +67.1 ps     +1.6 ps         -9.3 ps
========  =======  ===============  ===========  ==============  ==========

Flat timing of top-route-3 in shift left 12,101 clock sinks untimed, because OpenSTA passes no rising edge through a clock gate whose enable is held at 1. The script now reads the SEQ Liberty with that arc's condition dropped, as sign-off does, and times every register in every mode.

Open items
----------

Nothing stands in ``signoff/pending``. These items are open:

===============================  ==========================================================================
Item                             State at rel-11
===============================  ==========================================================================
Head wire reroute                an ECO round's reroute of a moved branch head moved the branch 12 to 15 ps
                                 off its estimate (rel-11, first and second rounds); the clock-only round
                                 measures the last round's moves and undoes those that land off
Top setup paths                  +10.9 ps at SS in sign-off, +7.9 ps flat; the allocator's ready flags and
                                 credit counters, from the partitions' credit flags, set the worst paths
===============================  ==========================================================================

Setup and hold at every corner, slew, the clocks group (clock slew 42.8 ps, port register skew 34.5 ps), IR drop at every level and in both power states, flat setup, hold, insertion delay and skew in every corner and mode, every hop port buffer, the extraction of every loaded net, the clamps, the power intent as far as the tools read it, scan flush through every chain and the four-state isolation run on the routed netlists pass (rel-11).
