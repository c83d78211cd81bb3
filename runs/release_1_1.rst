Release 1.1 runs (part-11, top-route-11, rel-3)
===============================================

Release 1.1 comes, like release 1.0, from one ``make signoff`` in a clean clone of the repository with an empty ``build/`` (run rel-3), followed by ``signoff run signoff/NAME.toml --release`` at every level in the same clone. Two development runs came first, each on release 1.0's (rel-2) databases.

Development runs
----------------

part-11 (commit ``3e6b2bb``) rebuilt both partitions from rel-2's synthesis and floorplan with two changes:

- The credit flags (``sw_credit_valid``, ``sw_credit_vc``) keep 35% of the period inside the partition (an outside delay of 612 ps in place of 565 ps) at a load of 20 fF in place of 8 fF. Every failing setup endpoint of the top in rel-2 started at one of them, while the partition met its budget at ``sw_credit_valid`` with 26.6 ps to spare: the flag's register drove four loads, an inverter and a buffer over about 40 um of wire, 320 ps from its clock pin to the partition pin. At the top the flags see 15 to 19 fF (measured on rel-2's routed top).
- The tree stage recovers area after its setup repair (``repair_timing -recover_power 100`` with the setup margin kept), before hold repair. On rel-2's tree stage database of ``hop_port_ns`` it took 73 um2 off (1.8%).

Both partitions ended at 53.7% and 53.8% utilization (``hop_port_ns`` was at 55.1% in rel-2). Sign-off of slack, clocks, electrical, sdc and parasitics passed ``hop_port_ew`` and failed ``hop_port_ns`` on hold at FF at the same skid entries as rel-1:

.. code-block:: text

   fail hold/func/FF: -0.003953 ns (at least 0), sw_out_flit[51] to u_port.u_skid.entry_flit[307]_reg/D; 3 of 8067 endpoints miss

The third ECO round's mend had caught only endpoints within 3 ps, and its reroute moved these by several ps, so the mend now covers 8 ps (commit ``08fb548``). The credit flags of ``hop_port_ns`` ended 3.9 to 30.3 ps inside their 612 ps budget.

top-route-11 (commits ``9e08836`` and ``93adb71``, 4 threads) rebuilt the top from the tree stage on rel-2's placed top and partition views. Its tree swaps the region's clock gate from ICGx1 to ICGx4, hangs each controller register on the nearer of its branch's two leaves and aims at 500 ps in place of 540 ps. The tree stage read 532.8 ps of insertion and 95.7 ps of skew (572.4 ps and 91.8 ps in rel-2), and the region ended at 515.3 ps before any delay (558.0 ps). Sign-off of slack, clocks, electrical and parasitics after the first ECO round:

.. code-block:: text

   fail pending/*: nothing fails under the pending row router_top:electrical: remove the row
   fail setup/func/SS: -0.038843 ns (at least 0), u_hop_w/sw_credit_vc[2] to u_alloc.g_input[3].u_input.ready[2]$_DFF_P_/D; 21 of 15496 endpoints miss
   fail hold/func/SS: -0.008865 ns (at least 0), loc_in_flit[96] to u_local.in_flit_q[96]$_DFF_P_/D; 1 of 15503 endpoints miss
   fail pending/*: nothing fails under the pending row router_top:clocks: remove the row

The slew pin of rel-2 and the controller's clock slew were gone. The hold miss sits behind two lag buffers of the tree stage's leaf rounds, as rel-2's did. The first round's mend had left it at 4.1 ps at SS in the flow's timing, and its reroute took it to -7.2 ps, so a second ECO round now repairs what the first round's reroute leaves, with the mend at 8 ps (commit ``93adb71``). After the second round sign-off passed hold at every corner, and setup stood at -45.0 ps against rel-2's partition views, whose credit flags were still slow. Flat timing after the first round read 580.6 ps of insertion and 96.3 ps of skew at the slow corner (634.5 ps and 91.2 ps in rel-2).

Full run (rel-3, commit ``d18b186``)
------------------------------------

The full run carried both development runs' changes, the 8 ps mend in every ECO round and the top's second ECO round. The partitions took 54 min and pass sign-off, and now pass the project's layout check too:

==============================  ===============  ===============
Figure                          hop_port_ns      hop_port_ew
==============================  ===============  ===============
Verdict                         SIGNOFF PASS     SIGNOFF PASS
``--release`` (``3c9bad3``)     SIGNOFF PASS     SIGNOFF PASS
Setup WNS                       +1.5 ps          +5.2 ps
Hold WNS                        +3.8 ps          +8.1 ps
Cell area                       2,914.9 um2      2,913.2 um2
Utilization                     53.8%            53.8%
Placed cells                    18,144           17,974
Power                           40.3 mW          40.4 mW
IR drop, VDD / VSS              0.35% / 0.36%    0.37% / 0.37%
==============================  ===============  ===============

The flow's own summary after the third ECO round of ``hop_port_ew`` read -12.3 ps of setup (``u_port.u_skid.read_pointer[0]`` to ``u_port.tx_word[62]``), where sign-off read +5.2 ps. The difference has not been traced.

The top's repair after the tree read -4.2 ps (-28.8 ps in rel-2), so the credit flags gave the allocator paths the time that the partitions had spare. The first ECO round's setup repair in sign-off's func mode went from -24.1 to -11.2 ps and the second round's from -6.8 to -8.1 ps. The second round's reroute then cost setup and hold:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   fail setup/func/SS: -0.018956 ns (at least 0), u_hop_n/sw_credit_vc[1] to u_alloc.g_input[4].u_input.ready[1]$_DFF_P_/D; 36 of 15496 endpoints miss
   fail hold/func/TT: -0.004846 ns (at least 0), loc_in_flit[114] to u_local.in_flit_q[114]$_DFF_P_/D; 5 of 15503 endpoints miss
   fail hold/func/FF: -0.015344 ns (at least 0), u_xbar.out_flit[609]$_DFF_P_/QN to u_local.u_eject.u_memory_high.u_macro/wdata_in[33]; 58 of 15503 endpoints miss
   fail drop/VDD: 2.2707 % (at most 1.9), 15.9 mV at u_hop_s (140.184, 26.643)
   fail drop/VSS: 2.3063 % (at most 1.9), 16.1 mV at u_hop_n (76.68, 188.973)
   fail pending/*: nothing fails under the pending row router_top:clocks: remove the row
   SIGNOFF FAIL router_top (not signed off): 26 passed; failed: clocks; open: ir, slack

The clocks group failed only on its pending row, since every clock item passed: clock slew 41.4 ps at TT (69.7 ps in rel-2) and port register skew 34.1 ps. The FF hold misses are register file inputs of the eject buffer. Timed on the first and the second round's databases in the flow's timing, the worst of them went from +24.4 ps to -15.3 ps: the second round's setup repair upsized the inverter in front of ``wdata_in[33]`` (INVx1 to INVx2, 26 ps sooner), and after its reroute the region's clock gate read 15 ps slower, while the round's hold mend had read 8.0 ps before the reroute.

===============================  =================  =================  =================
Figure, top                      rel-2              top-route-11       rel-3
===============================  =================  =================  =================
Verdict                          FAIL (electrical)  partial            FAIL (stale row)
Setup WNS, func, SS              -36.1 ps           -45.0 ps (1)       -19.0 ps
Hold WNS, worst of all corners   -1.9 ps (SS)       met                -15.3 ps (FF)
Slew pins over 0.32 ns           1                  0                  0
Clock slew, TT                   69.7 ps            met                41.4 ps
Port register skew               25.8 ps            met                34.1 ps
IR drop VDD / VSS (lumped)       2.28% / 2.32%      not run            2.27% / 2.31%
Flat insertion / skew, SS        634.5 / 91.2 ps    580.6 / 96.3 (2)   600.1 / 116.0 ps
===============================  =================  =================  =================

(1) against rel-2's partition views. (2) after its first ECO round.

Flat timing failed in 8 of 9 sessions. Insertion (600.1 ps) came down from 634.5 ps, but the routed branches to ``u_hop_e`` and ``u_hop_n`` (133 and 142 um from the mouth) reach their partitions about 48 ps later than those to ``u_hop_s`` and ``u_hop_w`` (86 and 102 um), which the tree stage had balanced on estimated wires, so the skew rose to 116.0 ps. The ECO rebalances the top's own leaves on extracted wires but not the partition branches.

``signoff run signoff/router_top.toml --release`` ran in the same clone at commit ``5761a25``, which holds rel-3's figures in ``runs/signoff.csv`` and every miss in ``signoff/pending``, and whose flow differs from ``d18b186`` only in the ECO's mend-only mode, which the run did not use: ``SIGNOFF FAIL router_top (not signed off): 28 passed; failed: ir, slack``. The clocks and record checks passed.

Project checks (rel-3)
----------------------

``make signoff`` ran 30 steps in 3 h 3 min (07:36 to 10:39), and 27 passed. The partitions' layout, scan inputs, power intent, scan flush and hand-off pass, and so do the top's layout check (region 59.2%, channels at most 11.66 um, SLVT 5.9% of 117,080 cells), scan inputs, power intent, clamps, reset and isolation runs on the RTL and the routed netlists, scan flush through its 11 chains (2,024 s), the hand-off, both activity runs and the spread IR model in both power states (VDD 1.05%, VSS 1.78%, VDD_SW 1.72% on; VDD 1.04%, VSS 0.84% off). The failing steps are the top's sign-off (above), flat timing (above) and ``scripts/ir_region_off.tcl``, whose lumped model reads VDD 2.13%.

After the release
-----------------

Commit ``aba513b`` adds a mend-only mode to the top's ECO (``ECO_MEND_ONLY=1``): a round that only puts hold cells in front of short data pins, so that its reroute touches few nets. ``make`` does not run it yet. Development run top-route-12 ran it as a third round on rel-3's second-round database (126 cells), and sign-off of slack, electrical and parasitics read:

.. code-block:: text

   fail setup/func/SS: -0.008875 ns (at least 0), u_hop_n/sw_credit_vc[1] to u_alloc.g_input[2].u_input.ready[3]$_DFF_P_/D; 13 of 15496 endpoints miss
   fail output_setup/func/SS: -0.0134 ns (at least 0), u_ctrl.clamp_open[9]$_DFF_P_/QN to loc_out_flit[119]; 11 of 819 endpoints miss
   fail hold/func/FF: -0.00044 ns (at least 0), u_local.u_inject.out_flit[31]$_DFF_P_/QN to u_xbar.out_flit[543]$_DFF_P_/D; 1 of 15503 endpoints miss

Hold at TT passed, the register file inputs were cleared, and setup came to -8.9 ps. The local port outputs that now miss setup did not miss in rel-3. Why they lost setup has not been traced, and neither has why setup into the allocator improved.
