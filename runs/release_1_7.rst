Release 1.7 runs (rel-10, setup-path probes, estimator probes, top-eco-skew-1 to top-eco-skew-3, rel-11)
========================================================================================================

Release 1.7 wins back setup margin at the top at its cause, measures every clock branch move of the timing ECO on its routed wires, and shows that ``make signoff`` passes end to end. It keeps the clock, the outline and every target of the specification. The testbench is the locked copy of release 1.6 and was not changed.

Full run rel-10: release 1.6 rebuilt (commit ``e041cf0``)
---------------------------------------------------------

``make signoff`` ran in a clean clone of commit ``e041cf0`` with an empty ``build/`` from 20:46 to 23:51 (3 h 5 min), at 8 threads, beside the development runs below. Every one of its 34 steps passed:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS router_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS handoff manifest: 40 files, commit e041cf0 (clean tree), build/handoff/manifest.csv
   PASS IR drop with the region off: VDD 0.91% at the workload, 1.76% at 1.25 times power with the partitions' share, 68.2 mW in the partitions
   PASS IR drop with spread partition current: VDD 0.77% (even 0.76%, lumped 0.90%), VSS 0.76% (even 0.76%, lumped 0.92%), VDD_SW 0.49% at the func workload, sinks at 1.08 um
   PASS IR drop with spread partition current: VDD 0.55% (even 0.56%, lumped 0.90%), VSS 0.52% (even 0.53%, lumped 0.92%), VDD_SW off at the func_off workload, sinks at 1.08 um
   PASS flat timing router_top: corners slow fast typical, modes func func_off shift
   failed steps: none
   34 passed, 0 failed

So the hand-off command of release 1.6, in the order of commits ``b4e3910`` and ``73a93ef``, passes as committed: the partitions' unrecorded sign-off, the IR steps on its power tables, then the partitions' recorded runs and the top's. The partitions took 45 minutes to GDS and the top 94 minutes (rel-9: 49 and 84, each beside other work).

Every figure equals rel-9's: the partitions' setup +3.6 and +6.7 ps and hold +7.7 and +4.3 ps; the top's setup +0.3 ps (``setup_slack_ns=0.000329``), hold +7.6 ps and 99.1 mW; IR, the layout, clamp, power intent, scan flush and isolation lines; and flat timing, 91.8 ps of skew and 577.1 ps of insertion at SS, +3.4 ps of setup and +5.2 ps of hold. Against rel-9's stage hashes (release 1.6's run record), every partition database from synthesis to the final one is equal, and only the two ``final.gds`` differ, in their header dates. The top's synthesis, floorplan, power grid and global placement are equal; from ``place.odb`` on each database differs, which is the placement stage's known other outcome, and as in development run top-alt-1 the outputs that later steps read are the same: ``final.def`` and ``final.v`` are equal byte for byte and ``final.spef`` but for its date line. The stage hashes:

.. code-block:: text

   hop_port_ns: synth.v to final.odb as rel-9; final.gds 2b82f26adc858ade876883a6349d1eec7012892adb762e82fab16bab885ca742
   hop_port_ew: synth.v to final.odb as rel-9; final.gds aa6849aa5df1f1ac39a56ffffa013756c8c35307dd6ff0f75982048b4a51bca0
   router_top/synth.v to global_place.odb as rel-9
   router_top/place.odb         771834471dce64fb2ea454c6257054abe6fb62f28e5d08afe311518ba30c51d6
   router_top/scan.odb          37de4590b0f422f70c14f488f220dee67bdffb4450938c5a8af9bd3413cd2e87
   router_top/cts.odb           44160f381afeae8124bb42c96a1c49d0b8c836dfc364e39b2c0109d88ad63f7b
   router_top/repair.odb        2024a04124d6af67f87925e88c8b4a7b177e76c9f7ccd307755dd6e85035e520
   router_top/route.odb         9ebfe1b9320f82b3026428dc01d7ce2c217048050b4799f3cc592a80ee7a7613
   router_top/eco.odb           28e612283f9265d778920acc7cf01ad9f67d37a949189ea1b5b2c9872a5585ba
   router_top/eco2.odb          6722b73af44d5b92695c1627c31fdfaa383d291492a793867ed568ecbadc8bd8
   router_top/final.odb         d1610d2840573800c45d9f1335a75d3da953260b3407e95205abe31f088cf2f9
   router_top/final.gds         39b4dac346aa4ba570ac5cefb4cbf7f701061e00a887c46b7dcbac081e382385

No step of release 1.6 fails, so rel-10 lists no miss of that release.

The worst setup paths at the top (rel-9)
----------------------------------------

``scripts/top_setup_paths.tcl`` (``make top-setup-paths``) lists the worst setup endpoints of a stage at SS with the slow corner alone loaded, as sign-off does, in one of sign-off's modes. For each it gives the startpoint, the launch clock's latest arrival at the start's clock pin, the capture clock's latency as the setup check reads it (early derate, before the common-path credit), the number of cells on the path, the wire length along the path (pin to pin, each net from its driver to the path's load) and the distance from start to end. The tables for rel-9's second ECO round (its own extraction, before the final stage's 35 Vt swaps) and for its final database (sign-off's slow-corner extraction), in func and func_off, are in ``runs/setup_paths/rel9_*.tsv``. The func tables, cut to their first ten rows:

.. code-block:: text

   rel-9 eco2, func                                   start        slack  launch  capture  cells  wire um  distance um
   u_alloc.g_output[0].u_output.g_credit[0].u_credit.count[4]   u_hop_n/clk   -4.3   308.0   431.7   12   102.0    51.6
   u_alloc.g_input[4].u_input.ready[1]                u_hop_n/clk    0.3   308.0   424.4   19   151.4   102.1
   u_alloc.g_input[4].u_input.ready[3]                u_hop_n/clk    0.8   308.0   424.0   14   121.1    97.3
   u_alloc.g_input[3].u_input.ready[0]                u_hop_n/clk    1.0   308.0   432.7   19   203.7    53.8
   u_alloc.g_input[2].u_input.ready[1]                u_hop_n/clk    1.3   308.0   421.5   13   121.8   104.5
   u_alloc.g_input[3].u_input.ready[3]                u_hop_n/clk    2.6   308.0   425.6   18   202.7    52.9
   u_alloc.g_output[0].u_output.g_credit[1].u_credit.count[3]   u_hop_n/clk    2.8   308.0   431.8   12   109.9    43.8
   u_alloc.g_output[0].u_output.g_credit[2].u_credit.count[4]   u_hop_n/clk    4.6   308.0   431.4   12   109.2    48.4
   u_alloc.g_input[2].u_input.ready[0]                u_hop_n/clk    5.1   308.0   425.7   19   155.3   104.7
   u_alloc.g_input[0].u_input.ready[1]                u_hop_n/clk    5.9   308.0   424.6   18   189.2    61.6

   rel-9 final, func (sign-off's extraction)
   u_alloc.g_input[4].u_input.ready[1]                u_hop_n/clk    0.3   308.0   424.4   19   151.4   102.1
   u_alloc.g_input[3].u_input.ready[0]                u_hop_n/clk    1.0   308.0   432.7   19   203.7    53.8
   u_alloc.g_input[2].u_input.ready[0]                u_hop_n/clk    5.1   308.0   425.7   19   155.3   104.7
   u_alloc.g_input[3].u_input.ready[3]                u_hop_n/clk    5.6   308.0   425.6   13   204.6    52.9
   u_alloc.g_input[0].u_input.ready[1]                u_hop_n/clk    5.9   308.0   424.6   18   189.2    61.6
   u_alloc.g_input[4].u_input.ready[3]                u_hop_n/clk    7.9   308.0   424.0   19   162.4    97.3
   u_alloc.g_input[0].u_input.ready[2]                u_hop_n/clk   10.1   308.0   427.3   19   181.5    74.3
   u_alloc.g_output[2].u_output.g_credit[2].u_credit.count[4]   u_alloc.g_input[1].u_input.u_vc_arbiter.above[1]   10.4   517.8   421.3   18    90.0    15.9
   u_alloc.g_input[4].u_input.ready[0]                u_hop_w/clk   10.7   264.1   424.0   14   119.0   105.9
   u_alloc.g_output[1].u_output.g_credit[2].u_credit.count[4]   u_hop_e/clk   11.0   261.5   424.3   13   161.4    85.1

Every one of the twenty worst endpoints at each point is an allocator register: an input's ready flag, an output's credit counter, or an input queue's counter or target. At the second round 19 of the 20 start at a partition's clock pin, that is at its credit flags (``sw_credit_valid``, ``sw_credit_vc``), 17 of them at the north partition, whose pin was the latest of the four (308.0 ps against 261.5 to 290.8 ps); in the final database 16 do (11 at the north partition) and four start at the allocator's own VC arbiters. The paths hold 10 to 19 cells and run 61 to 206 um of wire between points 16 to 112 um apart. The capture registers' latest arrivals lay at 493.5 to 526.3 ps (a probe over every register of rel-9's final database), near the tree's target of 505 ps and 23 to 56 ps before the top's latest register at 549.3 ps, and the paths that they launch kept 31 to 98 ps.

Four causes were weighed:

- **A later clock on the capture registers** (useful skew inside the top's own sink range). The capture registers sit 23 to 56 ps before the top's latest sink, and their launched paths had room. Taken: see the skew step below.
- **Where the allocator's input stage lies.** The paths run 1.05 to 5.8 times the distance between their ends, since each input's ready flag gathers the credit flags of every output. Not changed in this release: a placement constraint for the allocator would need the top placed again and judged at placement.
- **The partitions' output budget for the credit flags.** Each partition keeps 35% of the period for them (``flow/sdc/hop_port.sdc``). On rel-9's routed partitions at SS (sign-off's extraction, func mode) ``hop_port_ns``'s ``sw_credit_valid`` leaves its RVT register at 269.5 ps with 107.7 ps of clock-to-output, then passes an inverter (37.8 ps), a BUFx5 (44.3 ps) and the BUFx2 port buffer (72.9 ps into the 20 fF load) and meets its budget with 23.3 ps to spare; ``hop_port_ew``'s ``sw_credit_vc[0]`` with 11.9 ps. A tighter budget would make repair size the port buffer and swap the register, tens of ps on the top's worst paths, but both partitions and then the top would have to be built again (about 2.5 hours here), and the partitions' own setup must not fall below rel-9's. Not run in this release; it is the next step if the top needs more.
- **An RTL change** (a register on the credit flags at the top). It would add a cycle to the 36-cycle credit round trip (specification, latency and rate), and one VC alone would then carry 31/37 of a flit a cycle, 838 flits per 1000 cycles against the 861 that the specification derives. Not tried.

Useful skew at the capture registers
------------------------------------

``skew_capture_registers`` (``flow/router_top/leaf_delay.tcl``) runs in each ECO round after the round's setup repair, in sign-off's func mode. Each register whose setup slack at SS lies under 20 ps is a candidate (ports' registers, which sign-off holds near the mean, the region's and the controller's are left out). Its leaf's candidate pins, in groups of at most 12 within 15 um, get one BUFx4 at their centre when every register in the group, taken 40 ps later, keeps 20 ps on the paths that it launches to registers outside the candidate set, keeps 10 ps of hold at its data pin, and stays at or before the top's own latest sink, so that the flat range does not move. A path between two candidates keeps its slack, since both ends take the step: the ready flags launch into one another (rel-9: ``u_alloc.g_input[4].u_input.ready[1]`` into ``g_input[3]``'s ``ready[3]`` with 74.8 ps). A refused group leaves the set and the rest is judged again. Every group is chosen before any buffer goes in, and none is taken out again.

Development runs top-eco-skew-1 to top-eco-skew-3 ran the top's ECO rounds and final stage from rel-9's ``route.odb`` at 8 threads, with the flow of commits ``c442eae`` and ``6199f82`` as it was being written, beside rel-10:

- top-eco-skew-1 put the skew step before the round's setup repair. Started first with the candidates named by their database names, which carry escapes that the timing names do not, it formed no group; started again with the names fixed, it found the ready flags launching with -10.4 and -22.9 ps before repair, so the step now follows the repair. Stopped in the first round both times.
- top-eco-skew-2 tried each group by inserting its buffer and taking it out again when it failed; the first removal was followed by a crash in OpenSTA (``Search::deleteTagGroup``, signal 11) at the next slack query. Stopped in the first round.
- top-eco-skew-3 chooses every group before inserting any, and ran to the end. Its first round ran with an assumed step of 25 ps and counted every launched path: 26 groups buffered, 16 refused (fourteen ready flags, whose launched paths had 16 to 44 ps), and the buffers measured 37 to 39 ps, so 14 registers came up to 10.3 ps past the top's latest sink. The step is now 40 ps and paths between candidates are left out of the launch check; the second round ran with both, as ``make`` does in both rounds.

The top's ECO rounds and final stage, rel-9 against top-eco-skew-3 (both from rel-9's ``route.odb``; setup at SS in sign-off's func mode within the flow, on each round's own wires):

======================================================  ====================  ====================
Figure                                                  rel-9                 top-eco-skew-3
======================================================  ====================  ====================
First round: setup after repair / after swaps           -10.7 / +4.7 ps       -11.8 / +3.6 ps
First round: skew groups / registers swapped to SLVT    none / 27             26 (step 25 ps) / 19
First round: branch move, estimated / routed            +19.7 / +36.3 ps      +21.3 / +36.5 ps
Second round: setup after repair / after swaps          +2.6 / +2.6 ps        +10.0 / +12.9 ps
Second round: skew groups / registers swapped           none / 18             26 (step 40 ps) / 5
Second round: branch moves, estimated / routed          -7.0 / -25.0 ps and   -22.0 / -23.4 ps
                                                        +11.8 / +24.6 ps
Clock-only round                                        --                    copy (no move off)
Final stage: Vt swaps, setup                            35, +0.3 ps (at 5)    15, +12.8 ps (at 12)
Sign-off, setup SS func / func_off                      +0.3 / +0.3 ps        +12.8 / +12.8 ps
Sign-off, hold FF                                       +7.6 ps               +5.0 ps
Flat skew / insertion, SS                               91.8 / 577.1 ps       73.2 / 558.6 ps
Flat setup SS / hold FF                                 +3.4 / +5.2 ps        +7.9 / +5.2 ps
======================================================  ====================  ====================

top-eco-skew-3's sign-off ran at 4 threads in its own build folder, which holds no recorded run of the partitions: its slack, clocks, electrical, drc and 23 other groups passed (27 in all), levels and record could not (no partition run of its own, and the top's power without the partitions' tables), and rtl failed with 69 registers unmatched at a machine load of about 30 on 15 cores; run again alone on the same files (``--only rtl``) it passed in 141 s. With a swap margin of 5 ps, as before, the final stage of top-eco-skew-3 made no swap and read +7.1 ps; the final stage now swaps to 12 ps (``final_swap_margin_ps``), which took 15 swaps. The ready flags that had been the worst endpoints (``u_alloc.g_input[4].u_input.ready[1]``: rel-9 +0.3 ps) took their skew in the second round: 498.0 to 535.3 ps of clock, 11.5 to 42.8 ps of setup at the data pin, and 39.2 ps left on the paths that they launch. The worst endpoint after the final stage is ``u_alloc.g_input[3].u_input.ready[0]`` from ``u_hop_s`` at +12.8 ps; the tables before and after are in ``runs/setup_paths/`` (``rel9_*`` and ``top-eco-skew-3_*``). The north partition, whose pin rel-9's last round had moved 24.6 ps later than it estimated, now launches at 284.4 ps against rel-9's 308.0 ps.

The branch moves' estimate
--------------------------

In rel-9 the second ECO round estimated its north delay buffer at +11.8 ps, which routed at +24.6 ps, and its west removal at -7.0 ps, which routed at -25.0 ps (release 1.6's run record). Probe ``move_replay`` replayed both moves on rel-9's first-round database, with that round's extraction read for both corners and the global routes built again as the round builds them, and gave the round's own figures exactly (north 283.4 to 295.2 ps, west 289.0 to 282.0 ps).

The cause lies in how the head net keeps its parasitics. ``add_head_delay`` puts the new buffer beside the head's driver with ``insert_buffer -net``, and the new buffer takes over the head net itself: the net that keeps its name is still the long wire from the head to the branch's first repeater, and the new net is the short one between the old driver and the new buffer. The long net keeps the RC network that the SPEF gave it, whose driver node is the old driver's output, and the new driver is no node of that network, so the delay calculator drops the wire's delay. On rel-9's north head that wire is 1,656 ohm and 16.5 fF (about 14 ps as an Elmore delay), which is the miss. A buffer placed at the load end of the head (probe ``move_far``) missed in the same way (+13.1 ps), since the new load is then no node either.

``refresh_head_parasitics`` (``flow/router_top/partition_clock.tcl``) now writes the session's extraction again after each move with each head net's driver node renamed to its present driver, and reads it for every corner (23 s a move on the top). On the same replay (probe ``move_patch``) the north move read 283.4 to 304.7 ps and the west removal 289.0 to 267.0 ps: 3.3 and 3.0 ps from the routed moves, against 12.8 and 18.0 ps. A setup repair pass after it left both pins where they were, so the resizer does not estimate the head nets again behind the refresh.

Each round now also measures its own moves once its extraction is read (``measure_clock_moves``) and writes them to ``build/router_top/NAME_clock_moves.txt``. A clock-only third round (``eco3``, ``ECO_CLOCK_ONLY``) follows the second: with every move of the second round within 6 ps of its estimate it copies the second round's database and extraction, and otherwise undoes the moves that landed off, routes, extracts and measures those again. The final stage reads ``eco3``. ``tests/cases/clock_moves_faults.tcl`` feeds the record reader four bad records (a line without its miss, an unknown verdict, a record with no line, no record); each is refused, and a good record gives its one move off its estimate (run by hand with tclsh).

In top-eco-skew-3 the first round's west delay buffer read 252.7 to 274.0 ps in the round and 289.2 ps routed, 15.2 ps off, which the round's own record showed (``off``). The head net's RC network came out of that round's reroute with the same resistance (1,684 and 1,710 ohm) and 60% more capacitance (10.7 to 17.0 fF), so what is left of the first round's miss is the reroute of the head wire, not the estimate. The second round starts from the routed pins and aligns the branches again; its removal of that buffer read 289.2 to 267.2 ps and routed at 265.8 ps (-1.4 ps, ``within``), so the clock-only round copied the second round.

Full run rel-11: release 1.7 (commit ``6199f82``)
-------------------------------------------------

``make signoff`` ran in a clean clone of commit ``6199f82`` with an empty ``build/`` from 22:34 to 02:04 (3 h 29 min), at 8 threads, beside rel-10's last hour and the development run's sign-off. Every one of its 34 steps passed:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS router_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS handoff manifest: 40 files, commit 6199f82 (clean tree), build/handoff/manifest.csv
   PASS layout router_top: region 59.0%, widest channel 11.66 um, hop_port_ns 53.9%, hop_port_ew 54.0%, SLVT 6.3% of 117466 cells
   PASS IR drop with the region off: VDD 0.91% at the workload, 1.76% at 1.25 times power with the partitions' share, 68.2 mW in the partitions
   PASS IR drop with spread partition current: VDD 0.85% (even 0.83%, lumped 0.90%), VSS 0.75% (even 0.76%, lumped 0.92%), VDD_SW 0.49% at the func workload, sinks at 1.08 um
   PASS IR drop with spread partition current: VDD 0.57% (even 0.57%, lumped 0.90%), VSS 0.52% (even 0.52%, lumped 0.92%), VDD_SW off at the func_off workload, sinks at 1.08 um
   PASS flat timing router_top: corners slow fast typical, modes func func_off shift
   failed steps: none
   34 passed, 0 failed

The partitions took 55 minutes to GDS and the top 110 minutes, of which the clock-only round took 18.

The partitions' databases equal rel-9's and rel-10's (stage hashes below): their flow did not change, and the one shared file that did (``flow/lib/eco_steps.tcl``: a port on a swap path is skipped) changes nothing that they reached. The top's stages up to ``route.odb`` report as rel-10's in every ``flow:`` line. Its ECO rounds read:

.. code-block:: text

   eco:  flow: flat ends: u_hop_w a delay buffer added, pin 252.7 to 274.0 ps, skew 84.4 to 69.2 ps
   eco:  flow: skew: 10 groups buffered, 32 refused, 53 endpoints under 20.0 ps of setup
   eco:  flow: eco: func mode after register swaps, setup WNS 3.6 ps (slow)
   eco:  flow: clock move u_hop_w + before 252.7 estimated 274.0 routed 289.1 miss 15.1 off
   eco2: flow: flat ends: u_hop_w a delay buffer removed, pin 289.1 to 267.1 ps, skew 92.9 to 71.4 ps
   eco2: flow: skew: 24 groups buffered, 2 refused, 38 endpoints under 20.0 ps of setup
   eco2: flow: eco: func mode after register swaps, setup WNS 11.8 ps (slow)
   eco2: flow: clock move u_hop_w - before 289.1 estimated 267.1 routed 254.8 miss -12.3 off
   eco3: flow: eco: u_hop_w move - undone, pin 254.8 to 276.1 ps
   eco3: flow: clock move u_hop_w + before 254.8 estimated 276.1 routed 274.8 miss -1.3 within
   final: flow: 2 Vt swaps, setup WNS 10.9 ps (slow), hold WNS 7.6 ps (fast)

The first round's move landed 15.1 ps late, as in top-eco-skew-3, and the second round's removal of it, which routed 1.4 ps from its estimate there, landed 12.3 ps early here, after a different set of skew groups and repairs around it. The clock-only round undid the removal, and that move landed 1.3 ps from its estimate, so no move reached the final database unmeasured. The rule undoes a move that lands off whatever the range then reads: here the range with the removal standing was within the goal too (the west branch's sinks then began 3 ps before the north one's), and flat timing after the undo reads 72.5 ps. A rule that corrects only a move that leaves the range outside its goal would have saved the round's 18 minutes (open items).

Figures against rel-9 (release 1.6) and rel-10:

===================================  =====================  =====================
Figure                               rel-9 and rel-10       rel-11
===================================  =====================  =====================
``hop_port_ns`` setup / hold         +3.6 / +7.7 ps         +3.6 / +7.7 ps
``hop_port_ew`` setup / hold         +6.7 / +4.3 ps         +6.7 / +4.3 ps
``router_top`` setup SS, func(_off)  +0.3 ps                +10.9 ps
``router_top`` hold FF               +7.6 ps                +7.6 ps
Final stage Vt swaps                 35                     2
``router_top`` power (all levels)    99.1 mW                99.3 mW
Top IR VDD / VSS / VDD_SW, sign-off  0.97 / 0.98 / 0.51%    0.97 / 0.98 / 0.51%
Clock slew, port register skew       40.4 / 35.1 ps         42.8 / 34.5 ps
Flat insertion / skew, SS            577.1 / 91.8 ps        560.4 / 72.5 ps
Flat setup SS / hold FF              +3.4 / +5.2 ps         +7.9 / +5.2 ps
===================================  =====================  =====================

Flat timing at SS (``scripts/flat_timing_all.sh``), func mode:

.. code-block:: text

   check: clk top 6919 sinks, 0 without a clock edge, insertion 487.9 to 551.4 ps
   check: clk u_hop_n 3679 sinks, 0 without a clock edge, insertion 487.9 to 553.0 ps
   check: clk u_hop_e 3679 sinks, 0 without a clock edge, insertion 490.5 to 551.5 ps
   check: clk u_hop_s 3679 sinks, 0 without a clock edge, insertion 493.2 to 558.3 ps
   check: clk u_hop_w 3679 sinks, 0 without a clock edge, insertion 499.4 to 560.4 ps
   check: clk insertion 487.9 to 560.4 ps (latest u_hop_w/u_port.u_replay_buffer.credit_code[31]_reg/CLK, earliest u_hop_n/u_port.u_skid.entry_flit[126]_reg/CLK), skew 72.5 ps
   PASS flat timing router_top func slow: setup 7.9 ps, hold 16.2 ps, clk insertion 560.4 ps, skew 72.5 ps, clock slew 121.7 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers (57 s)
   PASS flat timing router_top func_off slow: setup 7.9 ps, hold 16.2 ps, clk insertion 560.4 ps, skew 72.5 ps, clock slew 121.7 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers (56 s)
   PASS flat timing router_top shift slow: setup 6098.0 ps, hold 16.2 ps, clk insertion 560.4 ps, skew 72.5 ps, clock slew 121.7 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers (54 s)
   PASS flat timing router_top func fast: setup 163.0 ps, hold 5.2 ps, clk insertion 342.5 ps, skew 63.6 ps, ...
   PASS flat timing router_top func typical: setup 118.7 ps, hold 12.7 ps, clk insertion 422.9 ps, skew 65.9 ps, ...

The top's twenty worst setup endpoints after the final stage, on its own extraction, are in ``runs/setup_paths/rel11_final_func.tsv`` and ``rel11_final_func_off.tsv``: the worst is ``u_alloc.g_input[3].u_input.ready[0]`` from ``u_hop_w`` at +10.9 ps (the west branch carries the delay buffer that the clock-only round put back), then credit counters of output 1 from ``u_hop_e`` at +12.3 and +17.8 ps; 18 of the 20 are still allocator registers.

``--release`` runs
------------------

``signoff run signoff/NAME.toml --release`` ran for every level in the rel-11 clone, each once its recorded run had passed, on the figures that those runs wrote to the clone's ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hop_port_ew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS router_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' runs took 14 and 13 minutes at 4 threads, beside the run's phase 3, and the top's 23 minutes at 8 threads.

Stage outputs of rel-11
-----------------------

The sha256 of every stage output, from the run's ``stage-hashes`` step (``scripts/stage_hashes.sh``). Every partition database from synthesis to the final one equals rel-9's and rel-10's (release 1.6's run record and rel-10 above); the partitions' ``final.gds`` differ from theirs in their header dates. The top's synthesis to global placement equal rel-10's; from ``place.odb`` on, the placement stage took yet another of its outcomes, and every ``flow:`` line of its logs from placement through routing reads as rel-10's (the database paths aside):

.. code-block:: text

   hop_port_ns: synth.v to final.odb as rel-9; final.gds 2599376c4976a95ce936a50a3472ace79e01a2f3d2e953a321f31dfe4085a1a8
   hop_port_ew: synth.v to final.odb as rel-9; final.gds 31c8cd4b05e673a0bd853d25d681034471060a3f70b0a122b75e824c2524b374
   router_top/synth.v to global_place.odb as rel-9
   router_top/place.odb         cc01383070127c2d201e4386188b666fabc7418369603a5d9511ed9a3d008d9b
   router_top/scan.odb          5e9cc250f306672baeefe261783fbf0c4328c9638aeae3ed304ee9bb25b27253
   router_top/cts.odb           b82134f96858470588e7dc6a33fdc140b1c6084633b1346ac508bd3bf5257a4b
   router_top/repair.odb        eb5f8a9c99aeab0d5073ff790d0777282a7b47a1dd29e97972f0b7958ee8c052
   router_top/route.odb         41b8717faf84be0a230934e53a2a5d5f71003fe88cac3c4220f6fcd956f6cdc4
   router_top/eco.odb           d04f9cc1e8df5078821bbf6f670e9f0e949ad898416af9ef9229d8a3b3f08a66
   router_top/eco2.odb          da58e08d86e3912a54f6c4e5ddc6a0d4435ee3214a306598f65b5a1c857512b9
   router_top/eco3.odb          cd2ccd320a45e74ef9d556b6b87bb29c7bbc642eef2f77d9905a8ad0bb1c1a9d
   router_top/final.odb         81edb031f3b4e83e9dbab543f9e7567311a96f7be7a1b7d2054f938e2b30a780
   router_top/final.gds         85d5fd1933a6fce8a6c8eee0ed71538395dd9bf073847296f3b76c0a60c082d3
