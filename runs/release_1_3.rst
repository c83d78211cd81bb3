Release 1.3 runs (top-route-17, rel-5, top-final-1, top-route-18)
=================================================================

Release 1.3 comes, like releases 1.0 to 1.2, from one ``make signoff`` in a clean clone of the repository with an empty ``build/`` (run rel-5, commit ``413381a``). One development run on rel-4's databases came first, and two on rel-5's came after it.

Development run top-route-17
----------------------------

top-route-17 rebuilt the top from rel-4's scan database and partition views, from the tree stage on (8 threads; the ECO rounds at low priority). Four causes of rel-4's clock and setup misses were read from its routed, extracted tree at SS (sign-off's ``SS.spef``):

- The tree builder moves the driver of every net that it is given to that net's tree. It had carried the heads of ``clk_regs`` and ``clk_control`` from the trunk's mouth to (107.9, 134.2) and (97.3, 126.4), so the mouth net ran 135 um, and its BUFx16f took 63 ps with 115 ps of slew at its input, on every partition branch.
- The router had put the clock nets largely on M2 and M3, where the tree is estimated on M5: the trunk's first stage ran 108 um there (37.6 ps of wire), and ``u_hop_e``'s last repeater net 58 um, whose 47 ps of slew made its pin buffer take 46 ps against 28 to 38 ps at the other partitions.
- A delay buffer moves a branch 20 to 25 ps, coarser than the 10 ps between the two ``hop_port_ew`` branches undelayed.
- The second ECO round's reroute took the 5.5 ps that its setup repair had kept.

The flow now puts the two heads back at the mouth after the tree is built and repeats their nets every 75 um, routes the top's clock nets on M4 to M7, trims each partition branch at the tree stage with its pin buffer's size, aims at 505 ps (where both ``hop_port_ew`` branches arrive undelayed), and keeps 10 ps of setup in the ECO's repair (commit ``413381a``). The tree stage then read 536.4 ps of insertion and 91.8 ps of skew (rel-4: 547.2 and 94.6), the repair stage -8.8 ps of setup (rel-4: -25.8), and the route had no overflow and no violation. A first form also trimmed the pin buffers in the ECO; its trial of sizes on extracted parasitics stopped repair_timing on EST-0104, and it was dropped. After the second round sign-off read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        60 of 61 items passed
           fail pending/*: nothing fails under the pending row router_top:slack: remove the row
   PASS  clocks       24 of 24 items passed

The slack group failed only on the stale pending row; setup was +18.2 ps at SS and hold +7.2 ps at FF. Flat timing (func, slow and fast) passed with 560.3 ps of insertion and 84.9 ps of skew. Its second round also showed what the reroute still moves: ``u_hop_w``'s head net kept its route (M4 4 um, M5 75 um) and its extraction read 6.8 ps more, from new neighbours, so the pin came 11 ps later.

Full run (rel-5, commit ``413381a``)
------------------------------------

``make signoff`` ran 30 steps in 2 h 56 min (18:59 to 21:55), and 28 passed. Both partitions pass sign-off. ``hop_port_ew``'s ECO rounds came out as in development run part-12 on rel-4's database, figure for figure, and ``hop_port_ns`` gained 7.4 ps of setup from the same rounds (commit ``bb4ee84``):

==============================  ===============  ===============
Figure                          hop_port_ns      hop_port_ew
==============================  ===============  ===============
Verdict                         SIGNOFF PASS     SIGNOFF PASS
Setup WNS                       +8.9 ps          +0.4 ps
Hold WNS                        +7.7 ps          +6.4 ps
Cell area                       2,914 um2        2,914.7 um2
Utilization                     53.8%            53.9%
Placed cells                    18,124           17,993
Power                           40.4 mW          40.4 mW
IR drop, VDD                    0.36%            0.37%
Clock slew, port register skew  40.4 ps, 28.7 ps 41.9 ps, 28.9 ps
==============================  ===============  ===============

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's tree stage read 540.8 ps of insertion and 100.1 ps of skew on rel-5's views (``hop_port_ew``'s arrival record: mean 255.8 ps, earliest 210.5 ps, latest 287.8 ps, against rel-4's 253.4, 211.7 and 284.2 ps), and its repair stage +9.4 ps of setup (rel-4: -25.8 ps). The first ECO round's extraction put ``u_hop_e``'s pin 21.7 ps after the tree stage and ``u_hop_w``'s 8.1 ps after it, so the two came 25 ps apart again; the second round's balance gave ``u_hop_w`` a delay buffer (6.8 ps), and its setup repair and swap read +12.3 ps in sign-off's func mode. The reroute took 16.6 ps of that:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   fail setup/func/SS: -0.004299 ns (at least 0), u_hop_w/sw_credit_vc[2] to u_alloc.g_input[3].u_input.ready[3]$_DFF_P_/D; 2 of 15496 endpoints miss, by 0.004722 ns in all
   fail setup/func_off/SS: -0.004299 ns (at least 0), u_hop_w/sw_credit_vc[2] to u_alloc.g_input[3].u_input.ready[3]$_DFF_P_/D; 2 of 10391 endpoints miss, by 0.004722 ns in all
   fail drop/VDD: 2.2723 % (at most 1.9), 15.9 mV at u_hop_s (140.184, 26.643) [open: tool: ...]
   fail drop/VSS: 2.3076 % (at most 1.9), 16.2 mV at u_hop_n (76.68, 188.973) [open: tool: ...]
   SIGNOFF FAIL router_top (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Hold passed at every corner (+7.8 ps). The clocks group passed with 40.7 ps of clock slew and 25.6 ps of port register skew, and levels passed, since both partitions' reports say PASS. The IR figures are rel-4's within 0.002 points: signoff 1.6d, tried again here, still hangs each partition's current on one node at its centre.

Flat timing passed in all 9 corner and mode sessions:

.. code-block:: text

   PASS flat timing router_top func slow: setup 4.8 ps, hold 22.4 ps, clk insertion 577.7 ps, skew 88.2 ps, clock slew 112.4 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers
   PASS flat timing router_top func fast: setup 190.0 ps, hold 6.5 ps, clk insertion 354.9 ps, skew 73.6 ps, clock slew 88.3 ps, ...
   PASS flat timing router_top func typical: setup 141.4 ps, hold 14.7 ps, clk insertion 436.8 ps, skew 77.5 ps, clock slew 89.3 ps, ...
   PASS flat timing router_top: corners slow fast typical, modes func func_off shift

===============================  =================  =================  =================
Figure, top                      rel-4              top-route-17       rel-5
===============================  =================  =================  =================
Setup WNS, func, SS              -0.03 ps (1)       +18.2 ps           -4.3 ps (2)
Hold WNS, worst of all corners   +5.8 ps (FF)       +7.2 ps (FF)       +7.8 ps
Electrical                       pass               pass               pass
Clocks group                     pass               pass               pass
IR drop VDD / VSS (lumped)       2.27% / 2.31%      not run            2.27% / 2.31%
Flat insertion / skew, SS        596.0 / 102.0 ps   560.3 / 84.9 ps    577.7 / 88.2 ps
Flat setup / hold (worst)        +1.5 / +3.8 ps     +1.5 / +3.8 ps     +4.8 / +6.5 ps
===============================  =================  =================  =================

(n) is the number of failing endpoints.

Project checks (rel-5)
----------------------

The partitions' layout (53.8% and 53.9%), scan inputs, power intent, scan flush and hand-off pass, and so do the top's layout check (region 59.0%, widest channel 11.66 um, SLVT 6.2% of 116,965 cells), scan inputs, power intent, clamps (273 of 273), the reset and isolation runs on the RTL and the routed netlists (1,590 through flits), scan flush through its 11 chains (1,913 s), the hand-off (40 files), both activity runs, flat timing (above) and the spread IR model in both power states (VDD 1.05%, VSS 1.78%, VDD_SW 1.72% on; VDD 1.04%, VSS 0.84% off). The failing steps are the top's sign-off (above) and ``scripts/ir_region_off.tcl``, whose lumped model reads VDD 2.13%, as in rel-4 and rel-3. The hand-off manifest (``runs/handoff_manifest.csv``) names commit ``413381a`` with a dirty tree, because the partitions' sign-off had already written its figures to ``runs/signoff.csv`` in the clone when the hand-off step ran.

``--release`` runs
------------------

``signoff run signoff/NAME.toml --release`` ran for every level in the same clone at commit ``22828ee``, which holds rel-5's figures in ``runs/signoff.csv`` and every miss in ``signoff/pending``. ``hop_port_ns`` and ``hop_port_ew`` gave SIGNOFF PASS (29 passed each, the record check among them). The top gave SIGNOFF FAIL: 28 passed, among them drc, mutants, levels, goals and record, and slack and ir failed, since the release bars allow no open item.

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hop_port_ew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL router_top (not signed off): 28 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults

After the run
-------------

top-final-1 ran the top's final stage of commit ``3662af5`` on rel-5's second-round database (4 threads). The stage now swaps cells on every path under 5 ps of setup in sign-off's func mode, and the capturing registers, one Vt flavour faster on the routed wires, while their outputs keep 8 ps of hold in the flow's own mode, which also times the shift paths. It made 45 swaps, none on a clock cell (``SDFHx1`` RVT to LVT seven times, the rest logic and buffers), and read +5.5 ps in the session. Sign-off then read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed

with setup +5.5 ps at SS and hold +7.8 ps at FF, and flat timing gave the same figures as rel-5 in every session. The clocks group was not run on it. No clean run has used that commit yet.

top-route-18 tried a second balance pass in the ECO (4 to 8 threads, rel-5's routed top): after the mean balance, while the flat window, from each partition's pin plus its arrival record's earliest and latest register and from the top's own clock pins, exceeds 95 ps, the partition holding the earliest pin gets a delay buffer. Its first round on rel-5's routed database found a window of 102.6 ps (465.5 to 568.1 ps) and added buffers to ``u_hop_w`` and ``u_hop_n`` (94.9 ps). In its second round the mean balance first took a delay buffer off ``u_hop_n``, and the insert that followed stopped on EST-0104 (inconsistent parasitics state), also with the parasitics estimated and read again after the removal. The pass was not landed. The same second round with the flow of commit ``3662af5``, without the pass, stopped the same way at its next timing step: the mean balance's removal of a delay buffer (``odb::dbInst_destroy`` and ``odb::dbNet_destroy``, then the input net renamed to the head's name) leaves the estimator inconsistent. Two repairs were tried on that database and did not help: estimating and reading the extraction again after the removal, and deleting the cell and its net with the timer's ``delete_instance`` and ``delete_net``. rel-4 and rel-5 never took that path, since no branch came late enough with a delay buffer to lose; it stands as a listed weakness of the ECO.
