Release 1.2 runs (top-route-13 to top-route-16, part-12, rel-4)
===============================================================

Release 1.2 comes, like releases 1.0 and 1.1, from one ``make signoff`` in a clean clone of the repository with an empty ``build/`` (run rel-4, commit ``12f2f5a``). Four development runs on rel-3's databases came first, and one on rel-4's came after it.

Development runs
----------------

top-route-13 rebuilt the top from rel-3's placed database and partition views, from the tree stage on (8 threads). Its tree ends each partition branch in a buffer beside the partition's clock pin and aims at 515 ps (commit ``e4d6136``). In rel-3 the last repeater of each branch drove the 22 fF pin from the far end of its wire: the routed repeater nets to ``u_hop_e`` and ``u_hop_n`` (about 61 um and 2.0 kohm, on M2 and M3) took 46 and 24 ps from repeater to pin, against 4 ps to ``u_hop_s``, and ``u_hop_e``'s pin saw 145 ps of slew. At 515 ps the two ``hop_port_ew`` branches arrive undelayed and every other branch is delayed to meet them. The tree stage read 546.3 ps of insertion and 91.1 ps of skew:

==========================  ==============  ====================================
Branch (tree stage, SS)     Pin arrival     Registers, min / mean / max (ps)
==========================  ==============  ====================================
Top registers                               499.8 / 519.2 / 539.9
``u_hop_w``                 257.9 ps        455.2 to 535.5
``u_hop_s``                 286.3 ps        459.5 to 538.4
``u_hop_n``                 285.9 ps        459.0 to 537.9
``u_hop_e``                 268.7 ps        466.1 to 546.3
==========================  ==============  ====================================

Its first ECO round balanced the partition branches on the extracted parasitics (none needed a change), kept the old guides on every net that it left unchanged, and put a useful-skew buffer on the clock pin of one allocator ready flag. Sign-off of slack and electrical then read setup -4.4 ps at SS at three endpoints (``u_hop_n/sw_credit_vc[1]`` to ``u_alloc.g_input[1].u_input.ready[3]``), hold met at every corner and electrical passing. In flat timing the four partitions came within 502.1 to 586.1 ps, but the useful-skew register was the latest of all at 604.8 ps, so that step was dropped: the buffer cost 37.8 ps at SS, where the paths leaving the ready flags had 8 to 37 ps. In its place, every RVT scan register within 15 ps of a setup miss after setup repair now takes its SLVT flavour where hold leaves room. On the same round's database that took setup from -6.5 to +5.2 ps in the session. A first form of the swap tried each register and undid the swap where hold lacked room, and one undo left the timer's worst slack at -1313.4 ps with no path behind it, so the swap is now decided before any register changes.

top-route-14 tried to keep the routed wires of every net that a round leaves unchanged. With a fresh global route in the session, ``repair_design`` stopped on RSZ-0074 (a net routed to one of its two pins) in a full round, and in a mend-only round the detailed router stopped on the kept wires' broken connectivity. With the stored guides and no global route (mend-only), the detailed router broke their connectivity too and ended its first pass with 1.9 million violations. The approach was dropped; the rounds give the unchanged nets their old guides instead.

top-route-15 repeated rel-3's second ECO round on its first round's database with the old guides given back to 46,145 unchanged nets. The flow read 2.8 ps of hold at FF after the reroute (rel-3: -15.3 ps), and sign-off found no hold miss at any corner. Setup read -28.2 ps from ``u_hop_w/sw_restart``, whose branch the balance had delayed by one buffer (23 ps) for 13.5 ps of earliness. The balance now adds delay only to a partition 20 ps early.

top-route-16 ran both ECO rounds as released (commit ``4ded88d``) on top-route-13's routed database, at low priority beside rel-4. After the first round sign-off read setup +2.6 ps and hold +6.9 ps; after the second, setup -0.4 ps at ``u_alloc.g_input[1].u_input.ready[3]`` (already SLVT; the round's repair had read +3.8 ps), with hold met and electrical passing. Flat timing passed in every corner and mode: insertion 594.3 ps and skew 90.0 ps at SS, setup +0.9 ps, hold +3.8 ps at fast.

Full run (rel-4, commit ``12f2f5a``)
------------------------------------

The partitions took 55 min. ``hop_port_ns`` came out as in rel-3, figure for figure, but ``hop_port_ew``'s ECO rounds did not: from a routed database whose stage figures matched rel-3's, the first round's extraction read -43.1 ps where rel-3's read -48.8 ps, so the detailed routes differed, and the third round ended 1.4 ps short of setup at sign-off:

==============================  ===============  ===============
Figure                          hop_port_ns      hop_port_ew
==============================  ===============  ===============
Verdict                         SIGNOFF PASS     SIGNOFF FAIL
Setup WNS                       +1.5 ps          -1.4 ps (1)
Hold WNS                        +3.8 ps          +7.4 ps
Cell area                       2,914.9 um2      2,914.6 um2
Utilization                     53.8%            53.9%
Placed cells                    18,144           17,988
Power                           40.3 mW          40.5 mW
IR drop, VDD                    0.35%            0.37%
==============================  ===============  ===============

(1) ``rst_n`` to ``link_tx_word[4]_reg/D``, one of 8,008 endpoints. Every other group passed.

.. code-block:: text

   fail setup/func/SS: -0.00136 ns (at least 0), rst_n to link_tx_word[4]_reg/D; 1 of 8008 endpoints miss, by 0.00136 ns in all
   SIGNOFF FAIL hop_port_ew (not signed off): 27 passed; failed: slack

The top's tree stage read 547.2 ps of insertion and 94.6 ps of skew, close to top-route-13, with rel-4's ``hop_port_ew`` view. Its first ECO round's setup repair in sign-off's func mode went from -31.1 to +0.4 ps and the SLVT swap to +7.6 ps; the second round's from -2.9 to +5.5 ps. The second round's reroute took that 5.5 ps:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   fail setup/func/SS: -3.2e-05 ns (at least 0), u_hop_s/sw_credit_vc[1] to u_alloc.g_input[3].u_input.ready[3]$_DFF_P_/D; 1 of 15496 endpoints miss, by 3.2e-05 ns in all
   fail setup/func_off/SS: -3.2e-05 ns (at least 0), u_hop_s/sw_credit_vc[1] to u_alloc.g_input[3].u_input.ready[3]$_DFF_P_/D; 1 of 10391 endpoints miss, by 3.2e-05 ns in all
   fail drop/VDD: 2.2707 % (at most 1.9), 15.9 mV at u_hop_s (140.184, 26.643) [open: tool: ...]
   fail drop/VSS: 2.3061 % (at most 1.9), 16.1 mV at u_hop_n (76.68, 188.973) [open: tool: ...]
   fail hop_port_ew: build/signoff/hop_port_ew/report.json says FAIL
   SIGNOFF FAIL router_top (not signed off): 26 passed; failed: slack, levels; open: ir

Hold passed at every corner (+11.2 ps at SS, +9.2 ps at TT, +5.8 ps at FF in func). The clocks group passed with 45.6 ps of clock slew and 22.4 ps of port register skew. The levels check failed only because ``hop_port_ew``'s own report says FAIL. The IR figures are rel-3's to the last digit: signoff 1.6d, tried again here, still lumps each partition's current at its centre.

Flat timing passed in 6 of its 9 sessions and failed the three at the slow corner on the clock figures alone:

.. code-block:: text

   FAIL flat timing router_top func slow: setup 1.5 ps, hold 13.1 ps, clk insertion 596.0 ps, skew 102.0 ps, clock slew 127.9 ps, 21635 clk sinks, 0 nets unannotated, 0 untimed registers, 2 failures
   PASS flat timing router_top func fast: setup 157.7 ps, hold 3.8 ps, clk insertion 373.4 ps, skew 84.4 ps, ...
   PASS flat timing router_top func typical: setup 120.6 ps, hold 8.6 ps, clk insertion 456.2 ps, skew 87.9 ps, ...

The latest register is ``u_hop_e/u_port.u_replay_buffer.credit_code[7]_reg`` at 596.0 ps and the earliest a register file clock pin of ``u_hop_w`` at 494.0 ps. ``u_hop_e``'s branch, which the tree leaves undelayed, reached its pin at 311 ps in the ECO's extracted timing, against 303 ps in top-route-16, and the ECO's balance can take delay off a branch but has none to take off this one. Its registers' mean was 18 ps after the top's.

===============================  =================  =================  =================
Figure, top                      rel-3              top-route-16       rel-4
===============================  =================  =================  =================
Setup WNS, func, SS              -19.0 ps (36)      -0.4 ps (1)        -0.03 ps (1)
Hold WNS, worst of all corners   -15.3 ps (FF)      met                met
Electrical                       pass               pass               pass
Clocks group                     pass (stale row)   not run            pass
IR drop VDD / VSS (lumped)       2.27% / 2.31%      not run            2.27% / 2.31%
Flat insertion / skew, SS        600.1 / 116.0 ps   594.3 / 90.0 ps    596.0 / 102.0 ps
Flat setup / hold (worst)        -9.8 / -15.3 ps    +0.9 / +3.8 ps     +1.5 / +3.8 ps
===============================  =================  =================  =================

(n) is the number of failing endpoints.

Project checks (rel-4)
----------------------

``make signoff`` ran 30 steps in 2 h 57 min (13:52 to 16:50), and 26 passed. The partitions' layout (53.8% and 53.9%), scan inputs, power intent, scan flush and hand-off pass, and so do the top's layout check (region 59.2%, channels at most 11.66 um, SLVT 6.0% of 117,057 cells), scan inputs, power intent, clamps (273 of 273), the reset and isolation runs on the RTL and the routed netlists (1,590 through flits), scan flush through its 11 chains (2,012 s), the hand-off (40 files), both activity runs and the spread IR model in both power states (VDD 1.05%, VSS 1.78%, VDD_SW 1.72% on; VDD 1.04%, VSS 0.84% off). The failing steps are the sign-off of ``hop_port_ew`` and of the top (above), flat timing (above) and ``scripts/ir_region_off.tcl``, whose lumped model reads VDD 2.13%, as in rel-3. The hand-off manifest names commit ``12f2f5a`` with a dirty tree, because the partitions' sign-off had already written its figures to ``runs/signoff.csv`` in the clone when the hand-off step ran.

``--release`` runs
------------------

``signoff run signoff/NAME.toml --release`` ran for every level in the same clone at commit ``0285fc6``, which holds rel-4's figures in ``runs/signoff.csv`` and every miss in ``signoff/pending``. ``hop_port_ns`` gave SIGNOFF PASS (29 passed, the record check among them) and ``hop_port_ew`` SIGNOFF FAIL (28 passed; failed: slack). The top's run never finished: the session ended while it ran, and with it the run. Its log holds 24 groups that passed, drc among them (97 of 484 windows), and slack and ir that failed, since the release bars allow no open item; mutants, levels, goals and record never ended, so the top has no --release verdict.

After the run
-------------

Commit ``bb4ee84`` gives the partitions' ECO rounds the top's two steps: the unchanged nets' old guides and the SLVT swap at setup misses, and hold repair now keeps 5 ps of setup in place of none. Development run part-12 ran the three rounds so on rel-4's routed ``hop_port_ew`` (4 threads). The flow's own figure after the third round was -0.6 ps (rel-4: -25.4 ps), and sign-off of slack, electrical and clocks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.941 setup_slack_ns=0.000398 hold_slack_ns=0.006435

No clean run has used that commit yet.
