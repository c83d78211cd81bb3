Release 1.0 runs (rel-1, rel-2)
===============================

Release 1.0 comes from one ``make signoff`` in a clean clone of the repository with an empty ``build/``, followed by ``signoff run signoff/NAME.toml --release`` at every level in the same clone. ``make signoff`` now runs in three phases: both partitions to GDS side by side with the top's synthesis, then the top from its floorplan beside the partitions' sign-off and own checks, then the top's sign-off beside its own checks. Every step keeps its thread count. Its log and exit status are in ``build/signoff_logs/``.

First clean run (rel-1, commit ``2a7fd75``)
-------------------------------------------

The first clean run built every level in 1 h 52 min (partitions 35 min, the top 76 min) and ran every check in 2 h 37 min. Both partitions failed sign-off on hold at FF, by small amounts:

.. code-block:: text

   fail hold/func/FF: -0.001811 ns (at least 0), sw_out_flit[51] to u_port.u_skid.entry_flit[307]_reg/D; 3 of 8092 endpoints miss      (hop_port_ns)
   fail hold/func/FF: -0.005727 ns (at least 0), u_port.u_skid.entry_flit[133]_reg/QN to u_port.u_replay_buffer.u_flit_low.u_macro/wdata_in[5]; 1 of 8002 endpoints miss   (hop_port_ew)

These partitions are not hpr-6. The RTL change of commit ``fb6d790`` left the hop port's logic as it was, but Yosys mapped it to 14,920 cells in place of 14,805, and every later stage differed from there.

In ``hop_port_ns`` the three endpoints are skid entries behind the port buffers of ``sw_out_flit``, with 189 ps of setup to spare. Both ECO rounds ended with RSZ-0064 ("Unable to repair all hold checks within margin"), and on a development database of the same partition the flow's own timing read 21 such entries up to 2.7 ps short after three rounds. A development round that repaired the switch inputs as if they arrived 10 ps early left the same endpoint 1.0 ps short at sign-off. In ``hop_port_ew`` the endpoint is a register file input with 165 ps of setup to spare. It read +1.8 ps after the first ECO round and -5.7 ps after the second round's reroute.

The fix is in commit ``7e2cf30``. Each ECO round now puts an HB1xp67 cell in front of every data pin that is still under 3 ps of hold with the partition's own constraints, where setup keeps 40 ps. The search repeats, because each cell takes load off a shared net and speeds up the other pins on it. On the third round's database of ``hop_port_ns`` the mend placed 122 cells in two passes and took the flow's hold from -4.9 ps to +3.1 ps. A third ECO round now repairs what the second round's reroute leaves.

The top of rel-1 was the first to carry a buffer of its own on each register file clock pin of the region (commit ``424fc29``). Sign-off passed the port register skew (31.0 ps) and cleared the register file leaves' clock slew (85.8 ps on top-route-7). Two pins were still over the limit, at 68.1 ps on a control leaf. Setup was -36.3 ps against the new partition views.

Release run (rel-2, commit ``71edc15``)
---------------------------------------

The release run added the hold mend and third ECO round, the ECO step that delays the top's early port registers to the mean arrival, and the region-off state in ``scripts/ir_spread.tcl``. The partitions took 55 min and pass sign-off:

==========================  ===============  ===============
Figure                      hop_port_ns      hop_port_ew
==========================  ===============  ===============
Verdict                     SIGNOFF PASS     SIGNOFF PASS
Setup WNS                   +2.4 ps          +7.2 ps
Hold WNS                    +1.0 ps          +0.8 ps
Cell area                   3,010.0 um2      2,888.2 um2
Utilization                 55.1%            53.5%
Placed cells                18,291           17,754
Power                       40.5 mW          40.5 mW
==========================  ===============  ===============

``scripts/check_layout.tcl`` fails ``hop_port_ns`` at 55.1% against the 54% that the rectangle was sized for, and ``hop_port_ew`` now passes at 53.5%. Every other partition check passes: scan inputs, power intent, scan flush (two chains each, 84 and 86 s) and the hand-off views.

The top took 66 min from its floorplan to GDS, against the views of these partitions. Repair after the tree read -28.8 ps, and the ECO's setup repair in sign-off's func mode went from -40.0 to -32.3 ps before the reroute. The new port register step found the 282 registers on port paths and none more than 25 ps before the mean (582.3 ps over 6,911 registers in the flow's timing), so it added no buffer. On top-route-7's routed database, where five local port input registers were 54.6 ps early, the same step added 11 delay buffers and the ECO routed with no violation (development run, not signed off).

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst input716/A 0.3462 ns (at most 0.32)
   fail setup/func/SS: -0.036092 ns (at least 0), u_hop_w/sw_credit_valid to u_alloc.g_input[3].u_input.ready[2]$_DFF_P_/D; 21 of 15496 endpoints miss
   fail hold/func/SS: -0.001912 ns (at least 0), loc_in_flit[7] to u_local.in_flit_q[7]$_DFF_P_/D; 1 of 15503 endpoints miss
   fail slew/func/TT: 69.719 ps (at most 60), u_ctrl.drop_local$_DFF_P_/CLK; 4 of 6998 pins over
   fail drop/VDD: 2.2789 % (at most 1.9), 16 mV at u_hop_s (140.184, 26.643)
   SIGNOFF FAIL router_top (not signed off): 25 passed; failed: electrical; open: ir, slack, clocks

===============================  =================  =================  =================
Figure, top                      top-route-7        rel-1              rel-2
===============================  =================  =================  =================
Verdict                          OPEN               FAIL (levels)      FAIL (electrical)
Setup WNS, func, SS              -19.1 ps           -36.3 ps           -36.1 ps
Hold WNS, worst of all corners   met                +2.2 ps            -1.9 ps (SS)
Slew pins over 0.32 ns           0                  0                  1
Port register skew               54.6 ps            31.0 ps            25.8 ps
Clock slew, TT                   85.8 ps            68.1 ps            69.7 ps
Flat insertion, slow             628.7 ps           629.4 ps           634.5 ps
Flat skew, slow                  120.7 ps           103.2 ps           91.2 ps
Flat setup, slow                 -13.4 ps           -31.4 ps           -34.7 ps
Flat hold, fast                  +1.0 ps            -8.8 ps            -0.8 ps
IR, sign-off, VDD / VSS          2.27% / 2.31%      2.28% / 2.32%      2.28% / 2.32%
IR, spread, VDD / VSS            1.05% / 1.78%      1.05% / 1.78%      1.05% / 1.78%
===============================  =================  =================  =================

Each new miss has a cause in the reports:

- The slew pin is the input of the port buffer of ``loc_in_flit[120]``, which placement left at (53.9, 128.8) um, beside its load in the region, 129 um from its pin on the south edge. The flow places no top-level port buffer at its pin except in the hop port strips.
- The hold miss at the slow corner is a local port input register whose clock passes two lag buffers of the tree stage's leaf rounds, so it captures at 0.587 ns against a mean of 0.497 ns. Why the ECO's hold repair left it has not been traced.
- The setup miss grew from -19.1 to -36.1 ps with the new partitions. Their switch outputs are built for the 8 fF of the partition SDC, and ``u_hop_s/sw_credit_vc[0]`` drives 22.4 fF at the top, so the path into the allocator starts later.
- The clock slew is on the controller's tree, whose two leaves were split by the tree builder so that ``clknet_1_1__leaf_clk_control`` spans 58 x 64 um. Its far register, ``u_ctrl.drop_local``, stands beside the driver of the other leaf.

Project checks (rel-2)
----------------------

``make signoff`` ran 30 steps and 25 passed. Each failing step is a listed miss:

================================  ==========================================================================
Step                              Result
================================  ==========================================================================
build, partitions and top        pass, 55 min and 66 min
sign-off, both partitions         SIGNOFF PASS
sign-off, ``router_top``          FAIL (electrical), open slack, clocks and ir
layout, ``hop_port_ns``           FAIL, utilization 55.1% against 54%
layout, ``hop_port_ew``           pass, 53.5%
layout, ``router_top``            FAIL on ``hop_port_ns`` alone; region 59.0%, channels at most 11.66 um
scan inputs, every level          pass
UPF, every level                  pass; 273 clamps at the top
clamps                            pass, 273 of 273
scan flush                        pass: 2, 2 and 11 chains (84 s, 86 s, 1,823 s)
xcheck reset and isolation        pass, on the RTL and on the routed netlists
flat timing                       FAIL in 6 of 9 sessions (setup and insertion at slow, hold at fast)
IR, region off, lumped            FAIL, VDD 2.14% (3.30% at 1.25 times with the share)
IR, spread, region on and off     pass
hand-off                          pass, 40 files
================================  ==========================================================================

The hand-off manifest names commit ``8785b3b``, which differs from ``71edc15`` only in ``runs/signoff.csv``: the checkout had been brought to the commit that recorded the partitions' sign-off before the hand-off step ran.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran in the same clone at commit ``dbfa6a3``, which holds the figures of rel-2 in ``runs/signoff.csv`` and every miss in ``signoff/pending``. ``hop_port_ns`` and ``hop_port_ew`` gave SIGNOFF PASS with 29 checks, the record check among them. ``router_top`` gave SIGNOFF FAIL with 26 checks passing, the record check among them, and electrical, slack, clocks and ir failing, since the release bars allow no open item (``SIGNOFF FAIL router_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical``).

The hand-off views have no check of the project's own: sign-off's levels check reads the partition views at the top, and it passed.
