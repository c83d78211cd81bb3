Router top floorplan and power
==============================

The top is a near-square die with the four hop port partitions in a pinwheel around a centre that holds the allocators, the crossbar, the register port and the fenced VDD_SW region. The scripts in ``flow/router_top`` derive every size below from the partition outlines and the synthesized netlist, so the figures follow the design when either changes. Each figure names the run that produced it (see the run table in ``runs``).

Die and partitions
------------------

The partition outlines are read from the partition LEF views, which are written from the routed partitions. In run rel-19 they were 154.656 x 49.68 um for ``hop_port_ns`` and 49.68 x 153.36 um for ``hop_port_ew``.

Each partition stands a port strip in from the die edge that its link pins face, so that every link port has a buffer of the top between the PHY and the partition pin:

==========  ===========  ===========  =================  ============================
Instance    Partition    Orientation  Corner (um)        Position
==========  ===========  ===========  =================  ============================
u_hop_n     hop_port_ns  R0           (0, 164.16)        north strip, west edge
u_hop_e     hop_port_ew  R0           (166.32, 62.64)    east strip, north edge
u_hop_s     hop_port_ns  MX           (63.504, 2.16)     south strip, east edge
u_hop_w     hop_port_ew  R180         (2.16, 7.56)       west strip, on the pin strip
==========  ===========  ===========  =================  ============================

The positions are those of run rel-19.

The die width starts from the width of one north-south partition, the depth of one east-west partition, one channel and one port strip, rounded down to the site grid. The height is found the same way and rounded down to the row grid.

Every pin of a partition must then fall on a routing track of the top. A copy turned by 180 degrees has a position with every pin on track only if all its pins share one track offset. The M3 and M5 tracks of ``hop_port_ns`` do not: at run top-cts-1 the turned south copy left 92 M3 pins between tracks, and the router found no access point for them (DRT-0073). The south copy is therefore mirrored about its pin edge (MX), which keeps the coordinate along that edge, and its switch pins still lie east of the region.

The west copy must be turned, because mirrored (MY, run top-cts-2) its switch pins faced the W-S channel below the centre. The channel then carried them beside the 386 nets of the pin strip, and global routing overflowed by 21,194, nearly all of it in gcells over the west and south copies. ``hop_port_ew`` therefore puts every pin on M4, whose tracks a turned copy keeps at 1.08 um plus a multiple of 2.16 um from the die edge. M6 pins could never be on track there as well, since the M4 and M6 track offsets differ by a quarter of the M6 pitch. The floorplan steps the south copy left by sites and the west copy up or down by rows to the nearest position with every pin layer on track, and stops with an error if there is none. At run top-fp-6 every pin of every copy is on track.

This gives 218.16 x 216.0 um (47,123 um2, against the outline goal of 48,400 um2) in run rel-19, with every channel at most 12 um:

=======  ===========  ========================================================
Channel  Width (um)   Use
=======  ===========  ========================================================
W-S      11.66        local port, AHB-Lite and clock nets from the pin strip
N-E      11.66        free, top-level cells and the M7 straps
E-S      10.80        free
W-N      3.24         free, and the 7.56 um under W is the pin strip
=======  ===========  ========================================================

The centre, bounded by the inner edges of the four partitions, is 114.48 x 112.32 um in run rel-19. The crossbar is given no placement constraint, because its buses run to the switch-side pin segments on all four inner edges and pull it to the centre.

Port strips
-----------

Each partition has 320 link pins (160 in each direction) on its outer edge, at a pitch of 0.432 to 0.48 um: M5 along the north and south edges and M4 along the east and west edges. The top buffers every link port with a ``BUFx4`` (0.378 um wide) that stands opposite its port, half way across the strip. The strip also holds the hold buffers of the link inputs, which the top adds once the partitions' clocks reach the common target, and the tap cells of its rows.

The strip is 2.16 um deep:

- Along a north or south edge one row of 0.27 um holds a buffer every 0.48 um, so the 320 port buffers fill one row to 79%. The row on the die edge is dropped, since its outer rail lies half outside the die, which leaves seven rows: one for the port buffers, and six for hold buffers, taps and repair.
- Along an east or west edge the pins are 0.48 um apart across rows of 0.27 um, so each row holds about 0.56 port buffers in 40 sites. The rest of each row is left to hold buffers and taps.
- 2.16 um is a multiple of the row height (0.27 um), of the site (0.054 um) and of the M4 and M5 pitch (0.048 um), so a partition moved in by one strip keeps every pin on its track and every row on the grid.

The partition budgets already allow for the strip. A hop port partition gives its link interface 396 ps, the PHY's 376 ps and 20 ps for the top's port buffer and the wire across the strip.

Pin strip and clock entry
-------------------------

The strip is 7.56 um (28 rows) tall at ``top-fp-6`` and runs along the south edge from the west corner to S. It holds 386 pins on M5 at a minimum spacing of 0.144 um, which is every ``loc_``, ``ahb_``, reset, strap, test and scan pin. ``clk`` is placed at (0.54, 0) at the south-west corner, where the package clock bump lands. The link pins of the top take the positions of the partition pins that they feed, on the same layer, on the die edge across the port strip (1,280 pins at top-fp-8).

The clock trunk runs from the corner along the strip and up the W-S channel into the centre, and branches there to the four partition clock pins on their inner edges and to the top's own registers. The fence is never crossed by an always-on buffer. The region's registers and macros hang below their own always-on clock gate ``u_region_clock_gate``, which stands outside the fence at the mouth of the W-S channel. The strip and the channel carry soft placement blockages, because the logic that the placer put there overflowed global routing at the channel's mouth (run top-place-10), so the tree stage places the region's gate there itself.

Every register and register file clock pin in the hierarchy is built to one target arrival of 505 ps at the slow corner. A partition's registers are reached at the arrival at its clock pin plus its own tree, whose mean comes from the record that its views carry (``hop_port_ns_clock.txt``), because the timing model gives only the earliest and latest register. Each partition's branch has a repeater every 75 um at most and ends in a buffer beside the partition's clock pin, and it is delayed at its head until that mean meets the target. The top's own branches are the registers, the controller and the region. Each is delayed at its head only while its latest register stays within 25 ps of the target, and every leaf whose registers reach their clock more than 15 ps before the target then gets a delay buffer in front of its driver, one a round, until none is early. The tree builder does not balance the branches below the region's inner clock gates against the ungated ones, and without this step the local port's input registers reached their clock 90 ps before the mean (run top-route-2), while the specification's port register limit is 47 ps.

The controller's registers have a branch of their own. Its clamp enable copies stand beside their clamps round the fence and ``loc_stop_req`` beside its pin, and on the registers' tree they hung from long nets and reached the clock about 100 ps after the port registers' mean (run top-route-3). The tree builder gives that branch two leaves, and each controller pin is then moved to the nearer of the two, which share a parent and so one depth: in rel-2 one leaf ran 58 x 64 um to ``u_ctrl.drop_local`` past the other leaf's buffer and gave it 69.7 ps of clock slew at TT against 60.

The region's clock gate is swapped to ICGx4 before the tree is built. Synthesis mapped it to ICGx1, which drove the region tree's two root buffers, 18 and 37 um away, with 181 ps of slew at SS, and the region was the latest branch before any delay (558.0 ps at the tree stage of rel-2). With ICGx4 it ends at 515.3 ps undelayed (top-route-11).

The buffer at each partition's clock pin came in after rel-3. There the last repeater of each branch drove the 22 fF pin from the far end of its wire: the routed nets to ``u_hop_e`` and ``u_hop_n`` (about 61 um and 2.0 kohm, on M2 and M3) took 46 and 24 ps from repeater to pin against 4 ps to ``u_hop_s``, ``u_hop_e``'s pin saw 145 ps of slew, and its own tree then reached its registers 15 ps later than ``u_hop_w``'s. Flat timing read those two partitions about 48 ps after the other two, and 116.0 ps of skew. With a buffer at the pin the long wire carries a light load, and the estimate on placement wires comes close to the routed branch.

Three changes after rel-4 take the routed branches closer to the tree stage's estimate:

- The heads of the registers' and the controller's branches stay at the trunk's mouth. The tree builder moves the driver of every net that it is given to that net's tree, and in rel-4 it had carried those two heads from the mouth to (107.9, 134.2) and (97.3, 126.4). The mouth net then ran 135 um to reach them, and its BUFx16f took 63 ps at SS with 115 ps of slew at its input, on every partition's branch. The tree stage now puts both heads back and repeats their nets every 75 um up to their trees; both branches are delayed to the target afterwards, so their longer path costs nothing.
- The top routes its clock nets on M4 to M7 (``min_clock_layer`` in ``flow/router_top/setup.tcl``), while signals keep M2 to M7. The tree is built and balanced on M5's resistance, and in rel-4 the router had put the trunk's first stage 108 um on M2 and M3 (37.6 ps of wire) and ``u_hop_e``'s last repeater net 58 um there, whose 47 ps of slew made its pin buffer take 46 ps against 28 to 38 ps at the other partitions. The partitions keep M2 for their clock nets.
- A delay buffer moves a branch 15 to 32 ps at SS, while the two ``hop_port_ew`` branches (102 and 133 um) come about 10 ps apart undelayed. After the head delays, the tree stage tries each size of the pin buffer from BUFx6f to BUFx24 and keeps the one that brings the middle of the partition's clock sinks nearest the latest partition's middle, with at most 50 ps of slew at the pin (``trim_partition_branches``). The sizes move a pin 1 to 14 ps, and BUFx12f is the fastest, so the trim can only delay. Through release 1.5 the trim aimed each partition's mean at the target, and the east branch, late undelayed, stayed 11 ps after the west one (88.0 ps of flat estimate on rel-8's tree stage, 80.4 ps with the middles aligned; development runs top-cts-skew-1 and -2). The ECO does not trim: on extracted parasitics the same trial of sizes left the estimator inconsistent and stopped repair_timing on EST-0104 (development run top-route-17).

After the trim and the leaf rounds, the tree stage aligns the ends of the branches (``balance_flat_ends`` in ``flow/router_top/partition_clock.tcl``), and the timing ECO does so again on the extracted parasitics, after its leaf and port rounds and before its setup repair. Each branch's range is its earliest and latest clock sink as flat timing counts them: the top's own registers and register file clock pins, and for each partition its pin arrival plus the ends of its own sinks from the record that its views carry. A move takes a delay buffer off the head of the latest branch when it has one, or puts one on the head of the earliest, whichever the branch's last step says will narrow the whole range; moves stop once the range is within 80 ps, when no move narrows it, or before a partition's latest sink would come within 20 ps of the insertion limit. Through release 1.5 the ECO brought each partition's mean within 20 ps of the top's registers' mean instead, adding delay only to a partition more than 20 ps early, since a later partition clock delays the partition's outputs into the allocator: one buffer added to ``u_hop_w`` on rel-3's first round (development run top-route-15) took sign-off's setup from ``u_hop_w/sw_restart`` to -28.2 ps. That left rel-8's west branch 17 ps early and its east branch 14 ps late, and flat skew at 103.4 ps. The alignment now adds such delay where it narrows the flat range, and the round's setup repair and register swaps that follow it answer for the allocator's paths.

The target was 540 ps until release 1.0, and 500 ps in release 1.1. The routed, extracted tree reads later than the tree stage's estimate: in rel-2 flat timing put ``u_hop_n``'s latest register at 634.5 ps against 571.2 ps at the tree stage, 63 ps later, and the top's at 616.8 against 563.1. At 500 ps the latest partition register comes to about 500 + 28 + 63 = 591 ps against the limit of 595, and every branch reaches the target undelayed or with delay: the partitions' own means put their branches at 458 to 501 ps, the top's registers end by 497 ps and the region by 515 ps. Development run top-route-11 (rel-2's placed top and partition views) read 532.8 ps of insertion and 95.7 ps of skew at its tree stage, and 580.6 ps and 96.3 ps in flat timing of the routed top.

The target was 515 ps in release 1.2. With the buffers at the partition pins, the two ``hop_port_ew`` branches are the latest undelayed: at the tree stage of development run top-route-13 (rel-3's placed top and partition views) ``u_hop_w``'s registers reach their mean at 512.4 ps and ``u_hop_e``'s at 522.9 ps, and at 500 ps every other branch would sit 12 to 23 ps before them. Every other branch was delayed to 515 ps. The routed tree read about 40 ps later than the tree stage: after top-route-13's first ECO round flat timing put ``u_hop_e``'s latest register at 586.1 ps against 546.3 ps at the tree stage, and in rel-4 at 596.0 ps, 1 ps over the limit.

The target is 505 ps from release 1.3. With the heads at the mouth, the partition branches reach their pins about 12 ps sooner, and at the tree stage of development run top-route-17 (rel-4's scan database and partition views) ``u_hop_w``'s registers reach their mean at 499.5 ps and ``u_hop_e``'s at 509.9 ps undelayed. At 505 ps both stay undelayed, and the trim takes ``u_hop_w`` to 503.9 ps. The first ECO round's extraction in top-route-17 read the partition pins 5 to 20 ps later than the tree stage (rel-4: up to 45 ps), with ``u_hop_e`` and ``u_hop_w`` 7.8 ps apart.

The target follows from the partitions' own trees and the insertion limit:

=============================================  =====================  ============
Item                                           Value (ps, SS)         Run
=============================================  =====================  ============
``hop_port_ns`` own tree, min / mean / max     189.8 / 230.7 / 255.2  rel-3
``hop_port_ew`` own tree, min / mean / max     214.3 / 253.9 / 283.1  rel-3
``u_hop_e`` undelayed at the tree stage, mean  509.9                  top-route-17
Latest partition register after its mean       +29 (``hop_port_ew``)  rel-3
Routed pin arrival over the estimate           +5 to +20              top-route-17
Region tree before balancing, max              515.3                  top-route-11
Target arrival                                 505
Latest register allowed                        595
=============================================  =====================  ============

A link word reaches a partition pin through the port buffer, and the top's hold repair adds hold buffers in the port strip where the partition's clock leaves too little hold at the fast corner.

The region's inner clock gates stand ahead of their own subtrees, about 160 ps before their registers. A delay behind a gate would leave the gate early, and its enable, launched from a register that reaches the target, would lose that time, so a gate whose registers are early is delayed in front of its clock pin. Where only part of a leaf is early, its early pins are split into groups of at most 12 within 15 um, and each group gets its own delay buffer at its centre. One buffer across the 29 early pins of a wide leaf gave them 90.9 ps of clock slew at the typical corner (run top-route-6), against the specification's 60 ps. A pin that a delay buffer makes more than 25 ps late goes back to its leaf, and the leaf gets no more delay. One buffer spread over a wide leaf had added 119 ps and taken the region's latest register to 617 ps (run top-cts-7).

The timing ECO on the routed top runs the leaf rounds again on the extracted parasitics, since the tree was balanced on estimated clock wires. It then repairs setup with sign-off's func constraints, which hold ``scan_en`` and ``test_mode`` at 0 and set the chain inputs false for setup, before it returns to the flow's own mode for slew and hold repair. Each round reroutes globally, because repair reads the nets that it changes from global routes built in its own session, and the detailed router then routes every net again. The nets that a round leaves unchanged get their guides from the route before it back first, so that they are routed on the layers and through the cells that they had (``eco_restore_guides`` in ``flow/lib/eco_steps.tcl``): in rel-3, with new guides everywhere, the second round's reroute made the region's clock gate 15 ps slower and took hold at FF from the round's 8.0 ps to -15.3 ps at sign-off, and repeated with the old guides (top-route-15) the flow read 2.8 ps after the reroute and sign-off found no hold miss at any corner.

Each round's reroute still moves the allocator's paths from the partition credit flags, whose nets the round's repair changed: in rel-5 the second round read +12.3 ps in sign-off's func mode and sign-off -4.3 ps. From commit ``3662af5`` the final stage swaps the cells on every path under 5 ps of setup, and the capturing registers, one Vt flavour faster on the routed wires (``final_vt_swap`` in ``flow/lib/eco_steps.tcl``), with setup judged in sign-off's func mode on the last round's extraction and hold, 8 ps, in the flow's own mode. A faster flavour keeps the cell's footprint and pins, so nothing is rerouted; on rel-5's database (development run top-final-1) 45 swaps gave +5.5 ps at sign-off.

The branch arrivals after the tree stage at the slow corner, with placement parasitics, are those of development run top-route-17 (target 505 ps; ``flow: final clk`` lines of its tree stage log):

==========================  ==============  ====================================
Branch                      Pin arrival     Registers, min / mean / max (ps)
==========================  ==============  ====================================
Top registers                               488.3 / 505.2 / 525.4
Controller                                  509.2 / 517.6 / 522.8
Region (VDD_SW)                             487.2 / 519.2 / 536.2
``u_hop_w``                 249.6 ps        444.6 to 528.4
``u_hop_s``                 275.3 ps        448.4 to 527.3
``u_hop_n``                 273.6 ps        446.7 to 525.6
``u_hop_e``                 257.6 ps        452.6 to 536.4
Flat estimate                               insertion 536.4, skew 91.8
==========================  ==============  ====================================

The flow's estimate uses each partition's arrival record for its own tree (its mean, and from release 1.6 the ends over its flat sinks, in place of the slow view's clock tree paths). Flat timing with the routed parasitics of every level is the measure that counts (see the run records).

Clock skew budget
~~~~~~~~~~~~~~~~~

The specification allows 100 ps of clock skew over every clock sink of the hierarchy, which flat timing (``scripts/flat_timing_all.sh``) counts as the clock pin of every flop and both clock pins of every register file, at the slow corner in the func, func_off and shift modes. The tree is built to 90 ps, so that a rebuild and the top placement stage's other outcomes stay inside the limit. Each branch of the flat tree (the top's own sinks, and each partition copy) spreads over its own range, and the flat skew is the latest end of any branch less the earliest end of any: at most the widest branch's spread plus the offset between the branches' middles.

=====================================================  ==================  ==================  ==================  ==================
Part, SS (ps)                                          rel-8 (1.5)         rel-9 (1.6)         rel-11 (1.7)        Measure
=====================================================  ==================  ==================  ==================  ==================
``hop_port_ns`` own sink spread, routed                66.6                65.1                65.1                arrival record
``hop_port_ew`` own sink spread, routed                77.0                61.6                61.6                arrival record
of which register files before the earliest flop       11.8 / 15.7         none                none                probe, routed
Top's own sinks, routed                                66.2                64.0                63.5                flat timing
Offset between branch middles, routed                  27.1                27.6                10.3                flat timing
Flat skew (func, func_off, shift)                      103.4               91.8                72.5                flat timing
=====================================================  ==================  ==================  ==================  ==================

The parts come from the sinks that flat timing lists for each copy, and the partitions' own spreads from their views' arrival records, whose spreads flat timing reads within 0.5 ps (rel-9: 65.1 and 61.1 ps flat). The ends that the flow predicts from a pin arrival and the record come up to 5.5 ps early for ``hop_port_ns``'s copies (rel-8) and within 0.4 ps for ``hop_port_ew``'s. func_off leaves out the region's sinks, which lie inside the range in every run so far, and shift clocks the same sinks as func.

In rel-8 the widest branch was a ``hop_port_ew`` copy at 76.3 ps, and the offset of 27.1 ps between the east and west copies' middles came on top: 103.4 ps. For 90 ps the offset between middles may take what the widest branch leaves. Release 1.6 narrows the partitions at their cause, the register files clocked one stage ahead of the flops (``flow/lib/cts.tcl``), and aligns the branches' ends instead of their means, at the tree stage with the pin buffer trim and whole delay buffers, and on the routed wires in each ECO round with whole delay buffers (15 to 32 ps a step at SS), whose half step bounds the offset that a round leaves. The partitions' gate copies and leaf clusters set the rest of their spread (the gated flops alone spread 45 to 57 ps at the tree stage), and the top's own sinks, which the leaf rounds hold within 15 ps before the target and 25 ps after it on estimated wires, spread further once routed.

rel-9 read 91.8 ps in every mode, within the limit and 1.8 ps over the build goal: the second ECO round's delay buffer on ``u_hop_n``, estimated at +11.8 ps, routed at +24.6 ps, and no later round corrected it. That estimate had dropped the head wire's delay, since the head net kept an extracted RC network whose driver node was the old driver; the ECO now reads the extraction again after each move with the head nets' drivers renamed (``refresh_head_parasitics`` in ``flow/router_top/partition_clock.tcl``), which on rel-9's wires brings a move within 3 ps of its routed result. The reroute of a moved head wire still changes its capacitance (rel-11: 12 to 15 ps off in the first and second rounds), so each round measures its moves on its own routed wires and a clock-only third round undoes the second round's moves that land more than 6 ps off, and measures again. rel-11 reads 72.5 ps in every mode: the partitions and the top's own sinks spread as before, and the branch middles lie 10.3 ps apart (``u_hop_w`` at 529.9 ps, the top's own sinks at 519.7 ps).

The useful skew that each ECO round gives the allocator's capture registers (``skew_capture_registers`` in ``flow/router_top/leaf_delay.tcl``) keeps every such register at or before the top's own latest sink, so it moves no end of the flat range; in rel-11 the top's own sinks end at 551.4 ps against 549.3 ps in rel-9.

The insertion-delay budget from the ``clk`` pin is 595 ps at the slow corner to every register and macro in the hierarchy. The longest branch, to the north partition's clock pin on its inner edge, is about 260 um of Manhattan distance from the pin. The budget is split into 300 ps for the top (trunk and branch to each partition clock pin, and the top's own leaves) and 295 ps for the tree inside each partition. The split is checked once the partitions have their trees, because only flat timing measures the sum.

VDD_SW region
-------------

The region is an exclusive fence that holds every cell of ``u_local`` and its four macros. Its size comes from its contents at a utilization of at most 60%, with each flop counted at the size of its scan twin, because the swap comes after the fence is drawn. It also allows 17% of growth for the region's clock tree, repair and the ECO after routing: a fence sized for 12% ended at 60.05% (run top-route-2), and one sized for 14% at 59.4% and 60.4% (rel-16 and rel-17). In run rel-19 the region grew by 12.3% of the area it was sized from, taps included: its clock tree added 140.6 um2, the hold repair after it 69.4 um2, and the ECO rounds 18.3 um2. It ended at 57.3% of the fence (traced stage by stage with ``scripts/region_growth.tcl``). It is at least one bump pitch plus one pad wide, so that it holds two VDD_SW bump sites, and at least the tallest macro plus 5.94 um tall, so that the rows above and below the macros stay clear of their halos.

=============================================  ==================  ==========
Item                                           Value               Run
=============================================  ==================  ==========
``u_local`` cells                              10,459              rel-19
``u_local`` cells and macros, scan flops       2,586 um2           rel-19
Fence at 60% with 17% growth                   5,042 um2           rel-19
Fence placed                                   71.064 x 71.28 um   rel-19
Fence corner                                   (54.0, 54.0)        rel-19
=============================================  ==================  ==========

Synthesis keeps ``local_port`` a module of its own until every cell is mapped, and names its cells before the last flatten, so that every cell of the region carries ``u_local`` and no logic is merged across the region's edge. Before run top-fp-4 the top was mapped flat, the region's gates lost the instance name, and only 2,323 of its cells were fenced (review row I-1).

The fence sits in the south-west corner of the centre, next to the mouth of the W-S channel, 2.16 um inside the centre so that the clamps can stand in a band between the fence and the partitions. Its four macros stand in a row on the fence floor, pins facing west, each with a 6.48 um gap on its pin side for hold buffers and an M5 strap.

The clamps are kit AND2 cells (``u_iso_*``, 273 of them at ``top-synth-2``) in an inclusive group of their own, a band 2.16 um wide round the fence, on VDD. Each group of at most 33 clamps takes its enable from its own copy of the controller's clamp register, and the ten copies are kept out of the scan chains along with the stages of both reset synchronizers.

Placement adds buffers and clones that join no group. A new cell that is driven from a fenced cell carries a region signal up to its clamp, so the placement step puts it in the fence group and on VDD_SW before each legalization. Every other new cell is always-on and stays outside the fence. Because ``global_connect`` puts every cell back on VDD, the fence members and the taps inside the fence are connected to VDD_SW again after it.

Rows that cross the fence are cut with a gap of four sites on each side, so that the VDD and VDD_SW rails never touch. The fence starts and ends on an even row boundary, which carries VSS and is common to the rows beyond.

Bumps and feed points
---------------------

Each rail has its own bump grid at a 50 um pitch, and the VSS grid is offset from the VDD grid by 25 um in x and y. The VDD grid is placed so that two of its sites fall 25 um either side of the fence centre, and those two carry VDD_SW. A site is used when its centre lies at least a quarter pad (4 um) inside the die.

======  =====  ==========
Rail    Sites  Run
======  =====  ==========
VDD     14     top-fp-5
VDD_SW  2      top-fp-5
VSS     16     top-fp-5
======  =====  ==========

M8 and M9 carry power only, in 2.0 um straps at a 7.142 um pitch for each rail, with the two rails 3.571 um apart, which leaves the 1.0 um that the kit asks between wide straps. The block draws close to 5 W/mm2 at peak (four partitions of about 39 mW each and the top's logic on 0.046 mm2), so the straps are the widest that the kit allows on M8 and M9, and as dense as the bumps allow. The pitch is fixed by the bumps, since a strap of each rail must pass through every bump column and the VSS columns lie 25 um from the VDD columns, so seven strap pairs fit in one bump pitch. At the earlier 10 um pitch each VDD_SW site fed one M9 strap, the region's 26.5 mW spread from two sites through one strap apiece, and VDD_SW dropped 3.40% (run top-route-2). A site feeds every M9 strap of its rail that runs under its 16 um pad (three of them), at nine points 2 um apart on each. The pdn step writes the feed points for the sign-off ``[power]`` table and the site list (``bump_sources.toml`` and ``bump_sites.csv`` in the build folder).

Below M8 the grid is the kit's: rails on M1 and M2, M5 straps at 5.4 um, M6 straps at 5.4 um, and 0.544 um M7 straps at 10.8 um. Over each partition the M7 straps stand five times as dense, at 2.16 um, with a via at every crossing of a partition's M6 supply pin and of an M8 strap of the same net. Each partition draws about 40 mW through its M6 pins, and M7 takes no strap wider than 0.544 um, so density is the only way to more copper. The divisor is odd, so that the core's straps fall on the pattern and VDD and VSS still alternate. pdngen cannot draw these straps as a macro grid, because the core grid then leaves a 2 um channel between the south partition and the fence that it cannot repair (PDN-0179), so the pdn step copies each new strap's vias from those that pdngen made at the core straps over the same partition. The region has its own grid inside the fence, with M5 straps at 2.16 um and M6 straps at 4.32 um, because its register files take their current through the fence grid alone. An always-on register file gets M5 straps every 1.08 um over its bars, as in the partitions. Its VSS straps on M9 are joined to the core's VSS straps in line with them, because pdngen leaves the two VSS meshes apart (18 bridges at ``top-fp-7``). All three nets pass ``check_power_grid`` at ``top-fp-7``.

IR budget
---------

The specification's limit is 3% per rail at 1.25 times peak power, which is 2.4% at the peak workload. It is split as 0.5% inside a partition and 1.9% at the top, for VDD, VSS and VDD_SW, and for VDD alone with the region off. The top's 1.9% is the ``ir_drop_pct`` limit in its sign-off configuration, and the feed points above are what the sign-off IR check must be given.

The region's own grid takes VDD_SW from the two bump sites over the fence alone. Each site feeds the three M9 straps of VDD_SW under its pad, the fence's M8 straps join them, and the fence grid carries the current down through its M7, M6 straps at 4.32 um and M5 straps at 2.16 um to the rails and the register files.

The drops per rail follow, from the release run rel-8. Region-on figures come from sign-off and from ``scripts/ir_spread.tcl`` on the bench's workload, region-off figures from ``scripts/ir_spread.tcl`` and ``scripts/ir_region_off.tcl`` on the bench's ``func_off`` workload, and the 1.25 times figures scale the static drop with the current and add the partitions' 0.5% share at 1.25 times where their current passes. Sign-off's grid solver and the region-off script hang each partition's whole current on one node at the partition's centre ("lumped"). ``scripts/ir_spread.tcl`` solves the same grid, feed points and power with each partition cell's current at the nearest point of its partition's M6 supply pins and each register file's over its outline ("spread"). With the region off, every cell and register file on VDD_SW draws nothing, VSS included.

Every register file counts at the specification's 2.0 mW (128x64) or 1.3 mW (64x64) alone, as the power section of the specification explains, and each partition then draws about 17 mW. The grid above was sized when each partition drew about 40 mW, with the kit's placeholder register file power (5.85 mW a copy) counted on top. The last two rows ("kit power tables", sign-off on rel-7 with the region on) keep that basis as a sensitivity figure only. Every figure rests on estimated register file power and is an estimate.

==========================  ======  ===========  ==============  ==================
Level, state, model         Rail    At workload  At 1.25 times   With partition at
                                                                 1.25 times, vs 3%
==========================  ======  ===========  ==============  ==================
``hop_port_ns``             VDD     0.33%        0.41%
``hop_port_ns``             VSS     0.36%        0.45%
``hop_port_ew``             VDD     0.20%        0.25%
``hop_port_ew``             VSS     0.17%        0.21%
Top, on, lumped (sign-off)  VDD     0.97%        1.21%           1.84%
Top, on, lumped (sign-off)  VSS     0.98%        1.23%           1.85%
Top, on, lumped (sign-off)  VDD_SW  0.51%        0.64%           0.64%
Top, on, spread             VDD     0.79%        0.99%           1.61%
Top, on, spread             VSS     0.72%        0.90%           1.53%
Top, on, spread             VDD_SW  0.49%        0.61%           0.61%
Top, off, lumped            VDD     0.91%        1.14%           1.76%
Top, off, spread            VDD     0.55%        0.69%           1.31%
Top, off, spread            VSS     0.49%        0.61%           1.24%
Kit power tables, lumped    VDD     2.27%        2.84%           3.47%
Kit power tables, lumped    VSS     2.31%        2.88%           3.51%
==========================  ======  ===========  ==============  ==================

Every rail meets the top's 1.9% share and the 3% limit in both states and with either model. VDD_SW draws no partition current, so the models agree on it. At the placeholder power tables the lumped model missed the share on VDD and VSS at the partitions' own nodes, which is why sign-off's IR stood as a tool row in release 1.4.
