Release 1.4 runs (rel-6, top-final-2, top-cts-19, top-route-19, rel-7)
======================================================================

Release 1.4 comes, like releases 1.0 to 1.3, from one ``make signoff`` in a clean clone of the repository with an empty ``build/``. The first such run (rel-6) stopped in the top's second ECO round; the fix came with development run top-final-2, and the release run is rel-7.

Full run rel-6 (commit ``fa47074``)
-----------------------------------

``make signoff`` ran from 23:12 to 01:41 (2 h 29 min). Both partitions came out as in rel-5, figure for figure (their third-round databases are byte-identical to rel-5's), and both passed sign-off:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's synthesis, floorplan, placement and scan databases and the partition views were byte-identical to rel-5's. Its tree stage followed rel-5's log line for line up to the last mirroring pass of the detailed placement, which ended at 369,134.4 um of wire length against rel-5's 369,133.9 um; from there the two runs drift apart by a few tenths of a ps (tree stage flat insertion 540.9 against 540.8 ps, skew 100.2 against 100.1 ps). A repeat of rel-6's tree stage at the same 8 threads from rel-6's scan database (development run top-cts-19) gave rel-6's figures again (369,134.4 um, setup TNS -8,825.2 ps). The cause of rel-5's difference was not found; the stage's sources did not change between the two commits.

The first ECO round's mean balance gave ``u_hop_n`` a delay buffer (pin 260.3 to 290.1 ps), and after its reroute the second round's balance took it off again (pin 311.2 to 289.4 ps against a goal of 520.2 ps). That is the path on which development run top-route-18 had stopped, and rel-6 stopped there too:

.. code-block:: text

   flow: branch u_hop_n: a delay buffer removed, pin 311.2 to 289.4 ps
   flow: eco: leaf round 1 of control (17 pins): 0 delay buffers, 0 pins taken back
   [ERROR EST-0104] inconsistent parasitics state
   === build-router_top: FAILED (exit 2) in 4791 s
   13 passed, 17 failed

Every step of the top (its sign-off, the flat timing, IR, clamp, power intent, scan flush, four-state and hand-off steps) was not run.

Development run top-final-2: the removal through the resizer
------------------------------------------------------------

The balance had taken a delay buffer out by hand in the database: it moved the output net's loads to the input net and destroyed the cell and the net. The estimator keeps a set of the nets whose parasitics a change makes stale, and its next incremental step (the next repair) refuses to start while that set is not empty (EST-0104); estimating from the global routes again does not empty it. Commit ``daf6002`` takes the buffer out with the resizer's ``remove_buffers``, which updates the estimator and the incremental global route itself, checks that the cell is gone, and gives the head net its name back if the kept net is the other one. A probe on top-route-18's first-round database counted one cell fewer for each call (the resizer's message counts removals over the session).

top-final-2 ran the second round and the final stage from top-route-18's first-round database (4 threads). The balance took two delay buffers off ``u_hop_n`` (pin 341.8 to 321.7 to 301.4 ps), and the round went on through setup repair (+13.4 ps in sign-off's func mode after the register swaps), hold mend and reroute, with 0 violations after detailed routing. The final stage found no path under its 5 ps (0 Vt swaps). Sign-off's slack and electrical groups, run alone on it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        60 of 60 items passed, 250 s
   figures: period_ns=0.941 setup_slack_ns=0.012187 hold_slack_ns=0.006523

Development run top-route-19: rel-6's top with the fix
------------------------------------------------------

top-route-19 ran the second ECO round and the final stage of commit ``daf6002`` from rel-6's first-round database, at the 8 threads of ``make`` and at low priority beside rel-7's partitions. The balance took ``u_hop_n``'s delay buffer off (pin 311.2 to 291.0 ps, registers' mean 521.1 ps against a goal of 520.2 ps), and the round went on: setup in sign-off's func mode read +8.1 ps before repair, +11.5 ps after it and +12.4 ps after the register swaps. The final stage read +6.2 ps on the round's extraction and swapped nothing. Sign-off's electrical, slack and clocks groups, run alone on it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 239 s
   PASS  slack        60 of 60 items passed, 239 s
   PASS  clocks       24 of 24 items passed, 975 s
   figures: period_ns=0.941 setup_slack_ns=0.006231 hold_slack_ns=0.007745

Since rel-6's tree stage repeated exactly at 8 threads, rel-7 was expected to follow rel-6 up to the second round and then this run. It did not: rel-7's tree stage came out byte-identical to rel-5's (below).

Flat timing on top-route-19 (``scripts/flat_timing_all.sh`` with the func mode at SS and FF only):

.. code-block:: text

   PASS flat timing router_top func slow: setup 4.8 ps, hold 6.4 ps, clk insertion 552.3 ps, skew 93.6 ps, clock slew 100.5 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers (87 s)
   PASS flat timing router_top func fast: setup 163.9 ps, hold 6.5 ps, clk insertion 340.3 ps, skew 68.9 ps, clock slew 88.4 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers (75 s)

Full run rel-7 (commit ``daf6002``)
-----------------------------------

``make signoff`` ran 30 steps in 3 h 37 min (01:41 to 05:18), and 29 passed. Both partitions came out as in rel-5 and rel-6, figure for figure, and pass sign-off. The top's databases up to the second ECO round are byte-identical to rel-5's (the tree stage's among them: 369,133.9 um after the last mirroring pass), so the same inputs gave rel-5's tree in rel-5 and rel-7 and another in rel-6 and top-cts-19. In the second round the balance gave ``u_hop_w`` a delay buffer (pin 256.3 to 263.1 ps), and setup after repair and swaps read +12.3 ps in sign-off's func mode, as in rel-5; neither round took a buffer off, and the final stage of commit ``3662af5`` then did on the second round's routed database what development run top-final-1 had done on rel-5's: 45 Vt swaps, none on a clock cell, and +5.5 ps of setup at SS on the round's extraction.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 526 s
   PASS  slack        60 of 60 items passed, 529 s
   OPEN  ir           1 of 3 items passed, 1050 s
   PASS  clocks       24 of 24 items passed, 1092 s
   fail drop/VDD: 2.2723 % (at most 1.9), 15.9 mV at u_hop_s (140.184, 26.643) [open: tool: ...]
   fail drop/VSS: 2.3076 % (at most 1.9), 16.2 mV at u_hop_n (76.68, 188.973) [open: tool: ...]
   SIGNOFF OPEN router_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at SS in func, func_off and shift, and hold at every corner. The IR figures are rel-5's: signoff 1.6d, tried again here, still hangs each partition's current on one node at its centre, and the spread model (``scripts/ir_spread.tcl``) reads VDD 1.05%, VSS 1.78% and VDD_SW 1.72% on the same database, as in rel-5.

Flat timing:

.. code-block:: text

   PASS flat timing router_top func slow: setup 4.8 ps, hold 22.4 ps, clk insertion 577.7 ps, skew 88.2 ps, clock slew 112.4 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers
   PASS flat timing router_top func fast: setup 190.0 ps, hold 6.5 ps, clk insertion 354.9 ps, skew 73.6 ps, clock slew 88.3 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers
   PASS flat timing router_top func typical: setup 141.4 ps, hold 14.7 ps, clk insertion 436.8 ps, skew 77.5 ps, clock slew 89.3 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers
   PASS flat timing router_top: corners slow fast typical, modes func func_off shift

===============================  =================  =================  =================
Figure, top                      rel-5              top-route-19       rel-7
===============================  =================  =================  =================
Setup WNS, func, SS              -4.3 ps (2)        +6.2 ps            +5.5 ps
Hold WNS, worst of all corners   +7.8 ps            +7.7 ps            +7.8 ps
Final stage Vt swaps             none (old stage)   0                  45
Electrical, clocks groups        pass, pass         pass, pass         pass, pass
IR drop VDD / VSS (lumped)       2.27% / 2.31%      not run            2.27% / 2.31%
Flat insertion / skew, SS        577.7 / 88.2 ps    552.3 / 93.6 ps    577.7 / 88.2 ps
Flat setup / hold (worst)        +4.8 / +6.5 ps     +4.8 / +6.4 ps     +4.8 / +6.5 ps
===============================  =================  =================  =================

Project checks (rel-7)
----------------------

The partitions' layout (53.8% and 53.9%), scan inputs, power intent, scan flush and hand-off pass, and so do the top's layout check (region 59.0%, widest channel 11.66 um, SLVT 6.2% of 116,965 cells), scan inputs, power intent, clamps (273 of 273), the reset run (1,730 samples) and the isolation runs on the RTL and the routed netlists (1,590 through flits), scan flush through its 11 chains (2,736 s), the hand-off (40 files, commit ``daf6002`` with a clean tree), both activity runs, flat timing (above) and the spread IR model in both power states (VDD 1.05%, VSS 1.78%, VDD_SW 1.72% on; VDD 1.04%, VSS 0.84% off). The failing step is ``scripts/ir_region_off.tcl``, whose lumped model reads VDD 2.13% (3.29% at 1.25 times power with the partitions' share), as in rel-5. The layout picture made from rel-7's routed top (``make runs/router_top_route.png``) is byte-identical to rel-5's.

``--release`` runs
------------------

``signoff run signoff/NAME.toml --release`` ran for both partitions in the rel-7 clone at commit ``daf6002``, whose ``runs/signoff.csv`` the run's ``--record`` left unchanged (the figures are rel-5's) and whose ``signoff/pending`` holds only the top's rows:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hop_port_ew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run (about 55 minutes) was not run: it did not fit before the session's landing, and with the IR row open it cannot pass.

Weaknesses found
----------------

- The top's tree stage gave two outcomes from byte-identical inputs at the same 8 threads: rel-5 and rel-7 one, rel-6 and top-cts-19 the other, the first difference in the detailed placement's last mirroring pass (369,133.9 against 369,134.4 um). A search of the stage's scripts for sorts and dictionary orders found none that orders cells by handle; the cause was not found. A release run can therefore come out unlike the development run that it follows.
- The ECO's partition balance sorted the delay buffers' handles and took off the last, so which buffer went depended on where the cells lay in memory. Commit ``770134d``, after rel-7 was started, sorts them by name. No clean run has used it.
