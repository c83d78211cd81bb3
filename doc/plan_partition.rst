Hop port partition floorplan
============================

The hop port is hardened as two masters built from one netlist. ``hop_port_ns`` is long in x and serves the north copy (R0) and the south copy (mirrored, MX). ``hop_port_ew`` is long in y and serves the east copy (R0) and the west copy (R180). The top's floorplan gives the reason for each orientation. In each master the link pins lie on the outer edge, and every other pin lies on one segment of the inner edge that faces the crossbar from both copies. The register files stand along the inner edge with their pins facing the logic. The scripts are ``flow/hop_port_ns`` and ``flow/hop_port_ew`` on top of the flow library in ``flow/lib``, and each figure below names the run that produced it (see the run table in ``runs``).

Rectangle
---------

The rectangle is sized so that the final layout, with scan, the clock tree, hold buffers and timing repair, fills 54% of the core. You get the standard cell area at each step from the runs:

==============================================  ==============  =====================
Step                                            Cell area um2   Run
==============================================  ==============  =====================
Synthesis (14,754 cells, 3,671 flops, 19 ICGs)  2,195           hp-5
Scan swap (DFFHQNx1 to SDFHx1, 0.073 um2 each)  2,463           hp-5
Placement with port buffers, taps and repair    2,667 to 2,677  hp-5
Final, 10% for tree, hold buffers and repair    2,945           estimate
==============================================  ==============  =====================

The four register files take 1,030 um2 by their LEF outlines. The final core must therefore hold 3,975 um2, which is 7,361 um2 at 54%. The die is 49.68 x 153.36 um for ``hop_port_ew``, with the core two rows (0.54 um) inside each edge so that the outer rails and their vias stay in the die, and a core of 7,401 um2. The long side is set by the macro column of ``hop_port_ew`` (see below), and the short side follows from the area. ``hop_port_ns`` is 154.656 x 49.68 um, wider by three steps of 0.432 um (1.296 um), with a core of 7,464 um2: at 153.36 um its final layout stood at 54.2% (4,010 um2 of cells, run rel-13), since it carries more clock gate copies and hold buffers than ``hop_port_ew``, and the same cells take 53.7% of the wider core.

The width is a multiple of 0.432 um and the height a multiple of 2.16 um, so that rows, sites and the M4 and M5 tracks repeat across the die and the R180 copy lands on the same grids.

The floorplan check (``make check-floorplan-NAME``) fails a placed database whose utilization is above the level from which the final layout would pass 54%:

    limit = (0.54 x core - macros) / 1.10 + macros, over the core

That is 50.4% of the core. Run hp-5 placed ``hop_port_ns`` at 50.0% and ``hop_port_ew`` at 50.1%, so any further growth of the logic needs a larger rectangle. The 10% of growth after placement is an estimate until the clock tree and hold repair have run.

Register files
--------------

Each register file has all its signal pins on its left edge on M4, and needs about five hold buffers on each of its 80 live inputs (the write mask is tied). Every macro has a halo of 2 um in which no row is made, and a soft keep-out of 4 um beside its pin edge. Global placement leaves the keep-out free, and the legalizer can still put repair and hold buffers there. Five BUFx2 cells on each input take about 29 um2, which is 22% of a keep-out strip.

=============  ========================================  ===============================================
Master         Placement                                 Pins face
=============  ========================================  ===============================================
hop_port_ns    VC buffer pair back to back at x = 24.19  west (low half, R0) and east (high half, MY)
hop_port_ns    replay pair back to back at x = 103.68    west (R0) toward the segment, and east (MY)
hop_port_ew    one column on the west edge from y = 27   east (all MY), VC pair next to the segment
=============  ========================================  ===============================================

The column of ``hop_port_ew`` holds 2 x 33.6 + 2 x 28.0 = 123.2 um of macros above a pin segment of 24 um and its halo, so the long side must be at least 151 um. Macro origins sit on multiples of 48 nm, which puts their M4 pins on M4 tracks.

Pin segments
------------

The segment must face the centre from both copies and, in the south and west copies, stay clear of the VDD_SW region in the south-west corner of the centre. On the top's die of 215.03 x 214.92 um (run ``top-fp-1`` of the top plan) the centre starts 61.68 um from each die edge. A master's segment is given along its inner edge, from its west end (``hop_port_ns``) or its south end (``hop_port_ew``):

=============  ==========  ============  ======================================  ======================================
Master         Segment um  Pin layers    R0 copy, die coordinates                Second copy, die coordinates
=============  ==========  ============  ======================================  ======================================
hop_port_ns    62 to 92    M3, M5        N: x = 62 to 92, centre's north-west    S (MX): x = 123 to 153, south-east
hop_port_ew    1 to 27     M4            E: y = 61 to 87, centre's south-east    W (R180): y = 134 to 160, north-west
=============  ==========  ============  ======================================  ======================================

So N and W reach the crossbar from the north-west corner of the centre and S and E from the south-east corner. The coordinates are those of run ``top-fp-6``, where W stands on the pin strip 7.56 um above the die edge. The region must stay west of x = 123 um and south of y = 134 um, which leaves it up to 61 x 72 um. The clock pin sits on a track at the middle of each segment (``clock.tcl``), so the top's clock branch reaches the same point of the master in both copies.

The link pins are spread along the whole outer edge, because the PHY abuts that edge. Bit i of ``link_rx_word`` and of ``link_tx_word`` stand side by side, in bit order from the west or south end, at a pitch of 0.47 um on M5 (``hop_port_ns``) or M4 (``hop_port_ew``).

Port budgets
------------

Every port of the hop port is registered inside the partition, so each budget splits a register-to-register path. Budgets count from the mean clock arrival at the partition's registers (``at_mean_arrival clk``).

=======================================  ===============  ================  ===================  =========
Ports                                    Delay in func    Delay in shift    Driver               Load
=======================================  ===============  ================  ===================  =========
``link_rx_word``, ``link_tx_word``       396 ps           3,000 ps          BUFx4_ASAP7_75t_R    4 fF
switch side, ``rst_n``, node, scan       565 ps           3,000 ps          BUFx2_ASAP7_75t_R    8 fF
``clk``                                                                     BUFx4_ASAP7_75t_R
=======================================  ===============  ================  ===================  =========

The link budget is the specification's 376 ps for the PHY plus 20 ps for the top's port buffer and the short wire from the die edge, which the partition abuts. On a switch-side path the hop port keeps 40% of the 941 ps period (376 ps) on its own side, from clock to pin or from pin to setup, and the outside delay is the other 60% (565 ps). The top's side of a partition-to-top path gets its own 40%, and the remaining 20% (188 ps) covers the top's wire between the segment and the crossbar. The load of 8 fF is a top register or buffer and about 40 um of wire. In shift every port gets the 3 ns of the top's scan ports.

The credit flags (``sw_credit_valid`` and ``sw_credit_vc``) are the exception. They start the top's longest paths, about 16 gates through the allocator into its registered ready flags, and in the release run rel-2 every failing setup endpoint of the top started at one of them (-36.1 ps), while the partition met its 40% at ``sw_credit_valid`` with 26.6 ps to spare. There the flag's register drove four loads, an inverter and a buffer over about 40 um of wire to the port buffer: 320 ps from its clock pin to the partition pin, which repair left alone because the budget was met. The partition now keeps 35% of the period (329 ps) for the credit flags and the outside delay is 65% (612 ps), so that the top's logic gets the time that the partition had spare. Their load is 20 fF, since they see 15 to 19 fF at the top (measured on rel-2's routed top, where they cross about 50 um of channel to the allocator).

In the functional mode ``scan_en`` is held at 0 and in shift at 1. The flow leaves it free so that repair sees the shift paths, and gives its setup ten cycles, because it changes only between shift cycles.

Layers and power grid
---------------------

Signals route on M2 to M6, and M1 is left to the cells. The grid has M1 and M2 rails on every row, and M5 straps (0.12 um, pitch 2.16 um) and M6 straps (0.288 um, pitch 4.32 um) over the whole block. Each register file has its VDD and VSS bars on M4 across its full width, and a grid of its own adds M5 straps every 1.08 um over it, with vias to every bar and to every M6 strap. The M6 straps are the block's VDD and VSS pins, and the top joins them on M7.

The partition's share of the static IR budget is 0.5%. With straps every 5.4 um on M5 and M6 (run hpr-1) the drop was 1.59% on VDD, at the centre of a replay register file, because its current reached the M4 bars through one or two thin M5 straps.

Clock tree
----------

The tree is built on the ``clk`` port's net alone, with BUFx12f at the root and BUFx8 and BUFx4 in the leaf clusters, and clock wires estimated on M5. Every clock gate that synthesis made is swapped for ICGx4 and copied so that each copy drives at most 16 flops within 20 um of wire, directly and without a tree below it. The gates stand at the leaves of the tree. Each leaf drives its ungated flops through one more BUFx8, so that they are clocked at the same stage as the gated flops behind an ICGx4.

The four register files are taken off the clock before the tree is built, because the tree builder would otherwise give them a tree of their own, clocked well before the flops. Each register file clock pin then gets its own BUFx8 at the pin, hung from the nearest leaf, which puts the pin at the flops' depth, or one stage above that leaf where that brings the pin nearer the flops' mean arrival (one file of each partition, ``u_port.u_replay_buffer.u_flit_low``, lies far from every leaf of the plain tree). In run hpr-1 the pins hung directly on leaves of flops, and those leaves missed the 60 ps clock slew limit at the typical corner (97.8 ps). Through release 1.5 every file hung one stage above its leaf, so that the earlier clock met part of its inputs' hold; that made three files of each partition its earliest clock sinks, 12 to 16 ps before the earliest flop, where flat timing allows 100 ps of skew over the whole hierarchy (see the run record of release 1.6).

The tree builder can leave a tree buffer far from the loads that it drives: in run rel-17 two of ``hop_port_ns``'s eight third-level buffers stood east of the register files, up to 38 um from their loads west of the files, and its flops' clock arrivals spread over 114.9 ps at SS once routed. Every tree buffer more than 25 um from the centre of its loads' bounding box is therefore moved to that centre, before the flops' stage buffers are added and the cells are legalized.

Hold is repaired at the fast corner with both corners loaded and a 10 ps margin after the tree, with the kit's HB delay cells allowed. A timing ECO on the routed database then runs three rounds. Each extracts the wires, repairs setup with a 5 ps margin and hold with a 6 ps margin, puts a hold cell in front of each endpoint still under 8 ps of hold at the fast corner, and reroutes the nets of every cell that was added, moved or resized. The reroute after the mend can take most of those 8 ps back (+0.2 ps at the fast corner in development run exp17-cts), while flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone. A mend to 14 ps in the third round does not fit the rectangle: it added 956 hold cells to ``hop_port_ns`` and 704 to ``hop_port_ew`` and took them to 54.3% and 54.0% (run rel-18, stopped after its partitions).
