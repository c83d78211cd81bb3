RTL repairs after release 1.7 (fault bench, rel-12 to rel-19)
=============================================================

Three faults of release 1.7's RTL were repaired in one change and laid out in full runs from rel-13 on. rel-19 (commit ``e378a0f``) is the last finished layout of the repaired design. Every project check passes in it, flat timing among them (clock skew at SS 80.0 ps), and both partitions give SIGNOFF PASS, also with ``--release``. The top's sign-off fails on clock slew at TT (64.53 ps against 60 ps at five controller registers), so the repaired design is not signed off. Release 1.7 (commit ``6199f82``, run rel-11) stays the last build that meets every target. rel-13 failed at the top on a clock gate that synthesis put on the register port's read data (fixed in ``9281919``). rel-14 stopped in placement. rel-15 and rel-16 missed the top's setup by a few picoseconds at paths from the partitions' output flags (fixed by the partition budget of ``8a68826``). rel-17 gave SIGNOFF PASS at every level but failed flat skew (124.0 ps) and the utilization limits of ``hop_port_ns`` and the VDD_SW region, which the tree fix ``fc0c09b`` and the fence allowance of ``e4904cb`` mend. rel-18 was stopped after its partitions, over 54% on a wider hold margin.

The faults and their repairs
----------------------------

LOC_CMD across the release of ``rst_n``. The fabric side raised its request two ``fabric_clk`` edges after the address phase, and the ``clk`` side armed on the first settled cycle in which its synchronized request was low. A write sampled shortly before ``rst_n`` rose, or between the release and the router side's end of reset, raised its request after the ``clk`` side had armed and was carried out. The request now rises on the edge that samples the address phase (or as soon as the last acknowledge has fallen), and the ``clk`` side judges it as seen in its third cycle out of reset, so a write sampled before the router side ends its reset is answered without its command and one sampled more than one ``clk`` cycle after it is carried out. The command bits follow one ``fabric_clk`` cycle later, start as no command, and are read only once the request has been seen for four ``clk`` cycles (3.76 ns against the data's 3.44 ns bound). Sync accesses now take 4 wait states when the crossing is idle (release 1.7: 5).

Restart credits at six VCs. ``credit_return`` took each VC's waiting count from the occupancy only outside RUN, so a poisoned tail written after the link was back in RUN never lowered it. ``link_rx`` now marks the tails that it inserts and ``credit_return`` charges each to its VC a cycle after it is written, which is when the occupancy shows it.

Held crossing fields. ``fabric_rst_n`` cleared the request's write flag, index and data, and ``rst_n`` the read data, on the same edge as the handshake signal that qualifies them. Neither reset clears them now: the fields load only for a newly accepted access and out of reset, the read data only when a request is taken. Two assertions check the holds, one in each domain.

The fault bench
---------------

``tb/router_fault_tb.sv`` (top ``router_fault_tb``) with a far end on a 1-cycle PHY that answers in the next cycle (``tb/router_fault_far_end.sv``) has four runs, about 1.5 s together: ``cmd_reset`` sweeps a power-up write's address phase in 97 ps steps from 3 ns before the ``rst_n`` release to 12 ns after it, ``restart_credits`` restarts the west link with a packet open on every VC, and ``crossing_resets`` sweeps ``rst_n`` across a sync read and ``fabric_rst_n`` across a command's crossing. It is an extra bench of the top's sign-off configuration at the plan's ``NUM_VCS``. ``scripts/fault_bench.sh`` builds it at six VCs, since an extra bench's defines do not reach the RTL that sign-off's mutants check reads: with ``ROUTER_NUM_VCS=6`` on the extra bench, that check failed with no mutant on (probe ``exp-vc6``).

On release 1.7's RTL with only the assertions and the ``NUM_VCS`` define added (``tests/cases/fault_bench_release_1_7.patch``), at six VCs every run fails:

.. code-block:: text

   BENCH FAIL cmd_reset: LOC_CMD write sampled 4.715 ns before the router side left reset was carried out (cycle 1520, 1431620)
   %Error: credit_return.sv:92: Assertion failed in router_fault_tb.dut.u_hop_w.u_port.u_credit_return.unnamedblk6: credit_return: VC 5 owes more than its buffer
   %Error: register_block.sv:178: Assertion failed in router_fault_tb.dut.u_regs: register_block: read data changed while the acknowledge was crossing
   %Error: register_crossing.sv:124: Assertion failed in router_fault_tb.dut.u_crossing: register_crossing: request fields changed while the request was crossing

Built without assertions, release 1.7 also fails the bench's own credit check (``router gave 21 credits on VC 5, more than its 20 free slots``). At four VCs three runs fail there and ``restart_credits`` passes, as the fault needs a fifth or sixth VC. On the repaired RTL every run passes at two to six VCs; ``cmd_reset`` reads ``65 discarded and 80 carried out as required, 10 in the free window`` (discarded up to 0.893 ns and carried out from 1.055 ns after the router side's end of reset), ``restart_credits`` leaves the far end 20 credits on each of VCs 0 to 5, and the crossing sweeps pass at 181 points each. The sign-off bench of release 1.6 passes unchanged, and sign-off's function checks pass at every level (CI at ``bcb2970``: the top 16 of 16 bench items, coverage and mutants).

A register-level run of the crossing found one more fault in the first form of the repair (``38d69f4``): a write whose request was dropped by ``fabric_rst_n`` before its data phase left the previous access's command bits in place, and a power-up write then gave a power-down. Commit ``f0c4df1`` starts the bits as no command.

Runs
----

rel-12 (commit ``38d69f4``, 15:53) built the partitions and was stopped after them, once ``f0c4df1`` had changed the top's RTL. rel-13 (commit ``bcb2970``) took rel-12's partition stages, which its stage hashes found unchanged, and ran ``make signoff`` from 17:05.

Of rel-13's 35 steps, 29 passed:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL router_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 33 pins over; worst u_crossing.ack_data[28]$_SDFFCE_PP0P_/CLK 0.4219 ns (at most 0.32)
   fail setup/func/SS: -0.008537 ns (at least 0), u_hop_n/sw_credit_vc[1] to u_alloc.g_input[2].u_input.ready[1]$_DFF_P_/D; 4 of 15503 endpoints miss
   fail hold/func/FF: -0.000644 ns (at least 0), u_alloc.g_input[2].u_input.ready[1]$_DFF_P_/QN to u_alloc.g_input[2].u_input.target[7]$_DFFE_PP_/SI
   fail slew/func/TT: 276.74 ps (at most 60), u_crossing.ack_data[28]$_SDFFCE_PP0P_/CLK; 32 of 7001 pins over
   FAIL layout hop_port_ns: 1 failures, utilization 54.2%, SLVT 2.8% of 18295 cells
   FAIL flat timing router_top func slow: setup 7.5 ps, hold 5.4 ps, clk insertion 726.9 ps, skew 234.5 ps, clock slew 421.9 ps, 21658 clk sinks
   PASS fault bench: 4 runs at NUM_VCS 6
   PASS handoff manifest: 40 files, commit bcb2970 (clean tree), build/handoff/manifest.csv
   failed steps: presign-hop_port_ns presign-hop_port_ew layout-hop_port_ns signoff-router_top layout-router_top flat-timing
   29 passed, 6 failed

The partitions' first sign-off failed only its ``record`` check (wire length 140,547 um against the committed 132,810 um), and their recorded runs then passed. ``layout-router_top`` fails on the same ``hop_port_ns`` utilization. Clamps, power intent, scan flush (11 chains through the top), the reset and isolation runs, the IR scripts and the hand-off passed.

The clock gate. The read data ``ack_data`` lost its reset in the repair, so synthesis saw 32 flops with one enable (the take) and ``clockgate`` gave them an ICGx1 in the always-on logic, clocked from a register leaf at 516.7 ps. The tree builds no branch below a gate outside the region, so the gate drives its 32 flops unbuffered: 706 to 728 ps at SS (every other sink at most about 560 ps), 0.42 ns of slew. The flat range then ended at the top's own sinks at both ends, no branch move of the timing ECO could narrow it (``flat ends 1: skew 233.5 ps, 488.3 ps at top to 721.9 ps at top``), and the ECO rounds left the allocator's ready flags at -8.5 ps. Release 1.7's ``ack_data`` had a synchronous reset over its enable, which ``clockgate`` does not gate. Commit ``9281919`` gates clocks only in the switched region: synthesis then gives 13 gates, all in ``u_local``, as in release 1.7.

===============================================  =====================  =====================
Figure                                           rel-11 (release 1.7)   rel-13 (repairs)
===============================================  =====================  =====================
``hop_port_ns`` setup / hold                     +3.6 / +7.7 ps         +8.7 / +5.2 ps
``hop_port_ew`` setup / hold                     +6.7 / +4.3 ps         +7.9 / +7.9 ps
``hop_port_ns`` / ``hop_port_ew`` utilization    53.9 / 54.0%           54.2 / 53.5%
``router_top`` setup SS / hold FF                +10.9 / +7.6 ps        -8.5 / -0.6 ps
Final stage Vt swaps                             2                      9
Flat insertion / skew, SS                        560.4 / 72.5 ps        726.9 / 234.5 ps
Clock slew, TT                                   42.8 ps                276.7 ps
Power (all levels)                               99.3 mW                99.0 mW
Top IR, sign-off (worst rail)                    0.98%                  0.99%
===============================================  =====================  =====================

``signoff run signoff/NAME.toml --release`` ran for both partitions in the rel-13 clone after ``make signoff``, on the figures that their recorded runs wrote:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hop_port_ew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run was stopped, since its sign-off had failed.

Stage outputs of rel-13 (``scripts/stage_hashes.sh``):

.. code-block:: text

   hop_port_ns/final.odb        67b5671d9004d46a452b8a98a21ae4e682bd65dc1e07cdb43508fa1a4d3b3812
   hop_port_ew/final.odb        69356624ab02a125f1a443689d7a45b73f669352cc93c98e8e18abbcabb4800e
   router_top/synth.v           c26c5f66d0381cf469038e788455eedb85cd3d6af5058ae1a719af4570a2c2e9
   router_top/eco2.odb          19e19bcc133382734297493a71255cafbe27b8eb4b8867f97a0266355741f94a (eco3 the same)
   router_top/final.odb         9cb136d1d104361c801ff87807c2c04b066927c4ce643cf9257c717f223d4d29
   router_top/final.gds         86d6889fb4e5b6f135c7018265451176e6fc75f051ddfa461a10eaf3832f75e1

rel-14
------

rel-14 built the top of commit ``9281919`` (clock gates only in the region) on rel-13's partition stages at 8 threads, from 18:37. Synthesis gave 13 clock gates, all in ``u_local``. Placement stopped after its setup repair and legalization, and again, identically, when run a second time:

.. code-block:: text

   flow: mirrored 16104 of 39314 candidate cells, pin box length 347058.2 to 343162.6 um
   [WARNING DPL-0008] Region placement check failed (1).
    u_iso_slot.g_bit\[2\].u_and
   [ERROR DPL-0033] detailed placement checks failed.

The flow's ``pull_strays``, which moves a cell outside every box of its region back into one, moved nothing, so the clamp lies inside a box of the clamp band by its own test and the legalizer's check disagrees.

The cause. The placement stage was run once more in development run rel-14-dbg (3 minutes), with the database written just before ``check_placement``. There the clamp stands at (125.226, 123.930) to (125.550, 124.200) um, orientation R180, inside the clamp band's east box (124.2 to 126.36 by 51.84 to 126.36 um) and one row under the band's top box (51.84 to 126.36 by 124.2 to 126.36 um). Moved on that database and checked again:

.. code-block:: text

   at (125.226, 123.660), one row down      check passes
   at (125.226, 123.390), two rows down     check passes
   at (125.010, 123.930), same row          [WARNING DPL-0008] Region placement check failed (1).
   at (125.766, 123.930), same row          [WARNING DPL-0008] Region placement check failed (1).
   at (125.226, 124.200), in the corner     [WARNING DPL-0008] Region placement check failed (1).

The top's floorplan drops the rows on the die edges (their outer rails lie half outside the die, where the power grid loses its vias), so its lowest row stands at y = 0.27 um. ``check_placement`` takes a region cell's row index from its height over the core's lower edge (123.93 / 0.27 = 459) and turns that index back into a height on its row grid, which counts from the lowest row, so it tests a box one row over the cell (124.20 to 124.47 um). That box meets both the east box and the top box, and the check, which wants exactly one region box round the cell, fails. This reading comes from OpenROAD's published source of the check (not from the installed build's source, which is not on this machine) and fits all five moves above. By it, any region cell whose row above meets two region boxes, or none, fails the same way; rel-13's placement had none there.

The fix (commit ``549b1c5``). The top's stages call the tool's command under another name through ``flow/router_top/fence.tcl``: every failure other than a region failure stands, and a region failure is taken again exactly, with every cell of every region required to lie inside one of its region's boxes. Its three cases on the rel-14-dbg database:

.. code-block:: text

   as placed:
   flow: check_placement failed 1 region cell(s) for its row offset and passed every other check; every region cell lies inside a box of its region
   clamp moved 2 sites west of the east box, into the fence:
   flow: u_iso_slot.g_bit\[2\].u_and stands outside region clamp_band
   CHECK FAILED: 1 cells stand outside their regions
   another clamp moved onto it:
   CHECK FAILED: DPL-0033 (Overlap_failures: 1)

The partitions have no regions and keep the tool's check as it is.

rel-15
------

rel-15 built the top of commit ``549b1c5`` (the placement check above) on rel-13's partition stages, which its stage hashes found unchanged, at 8 threads from 20:48. Placement passed with the wrapper's note for one region cell. The top's stages read:

=============================  ==============  ============
Stage                          Setup WNS, SS   Hold WNS, FF
=============================  ==============  ============
place                          +10.3 ps
scan                           -10.1 ps
cts                            -71.4 ps
repair                         -19.0 ps        +7.2 ps
eco, func mode after swaps     0.0 ps
eco2, func mode after swaps    -5.9 ps         +5.9 ps
final (32 Vt swaps)            -4.6 ps         +5.9 ps
=============================  ==============  ============

The first ECO round took the flat ends' skew from 86.1 to 78.7 ps (rel-13: 233.5 ps, with the gated read data). Of the 35 steps of ``make signoff``, 31 passed:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL router_top (not signed off): 27 passed; failed: placement, slack; not applicable: frozen, antenna, rebuilt, faults, record
   fail legal: check_placement: region placement (1): u_iso_slot.g_bit[2].u_and
   fail setup/func/SS: -0.004605 ns (at least 0), u_hop_w/sw_restart to u_alloc.g_input[3].u_input.ready[0]$_DFF_P_/D; 2 of 15502 endpoints miss, by 0.009071 ns in all
   FAIL layout hop_port_ns: 1 failures, utilization 54.2%, SLVT 2.8% of 18295 cells
   FAIL flat timing router_top func fast: setup 195.9 ps, hold -8.1 ps, clk insertion 337.4 ps, skew 61.3 ps, clock slew 83.4 ps
   failed steps: layout-hop_port_ns signoff-router_top layout-router_top flat-timing

Sign-off's placement check is the tool's ``check_placement``, and it failed the same clamp, in the same place, as in rel-14: the flow's exact check accepts it, and sign-off does not. The flat timing's hold miss at FF (-8.1 ps, and -0.4 ps at TT) was not traced, since rel-16 followed with a new floorplan. The ``--release`` runs gave SIGNOFF PASS for both partitions (29 passed) and SIGNOFF FAIL for the top (28 passed; failed: placement, slack).

During the run, a command that stopped processes by a name pattern also stopped rel-15's ``handoff-hop_port_ns`` step. The step was run again by hand in the same clone with the same command and passed in 136 s; the stopped step's log and status were kept beside it (``handoff-hop_port_ns.killed.log``).

rel-16
------

rel-16 took ``hop_port_ns`` to 154.656 x 49.68 um (commit ``306e0f1`` on a branch; that commit did not survive the session's checkout, and the same change was committed again as ``bdf4e24`` with its comment reworded). It built ``hop_port_ns`` in full at 8 threads and took ``hop_port_ew`` from rel-13:

==========================  ==============  ============  ===========
``hop_port_ns`` stage       Setup WNS, SS   Hold WNS, FF  Utilization
==========================  ==============  ============  ===========
cts                         +6.3 ps                       53.0%
route                       -51.2 ps        -11.1 ps      53.0%
eco2                        +3.4 ps
eco3                        -1.5 ps                       53.7%
final (14 Vt swaps)         +2.5 ps         +5.7 ps       53.7%
==========================  ==============  ============  ===========

The top then read +10.9 ps at placement, -28.3 ps after repair, -3.6 and -6.2 ps in sign-off's func mode after the first and second rounds' register swaps, and -2.6 ps after 5 Vt swaps in the final stage (hold +4.3 ps). Of the 35 steps, 34 passed; only the top's sign-off failed:

.. code-block:: text

   SIGNOFF FAIL router_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.002648 ns (at least 0), u_hop_w/sw_restart to u_alloc.g_input[0].u_input.ready[0]$_DFF_P_/D; 2 of 15502 endpoints miss, by 0.004353 ns in all
   fail slew/func/SS: 2 pins over; worst u_rst_router.u_sync.first_stage$_DFF_PN0_/RESETN 0.3241 ns (at most 0.32), u_rst_router.u_sync.sync_rst_n$_DFF_PN0_/RESETN 0.324 ns (at most 0.32)
   PASS layout hop_port_ns: utilization 53.7%, SLVT 3.0% of 18306 cells
   PASS layout router_top: region 59.4%, widest channel 11.66 um, hop_port_ns 53.7%, hop_port_ew 53.5%, SLVT 6.2% of 117698 cells
   PASS flat timing router_top func slow: setup 7.0 ps, hold 12.8 ps, clk insertion 562.3 ps, skew 73.3 ps, clock slew 109.3 ps
   PASS flat timing router_top func fast: setup 169.3 ps, hold 4.3 ps, clk insertion 339.5 ps, skew 64.8 ps, clock slew 102.9 ps

The ``--release`` runs gave SIGNOFF PASS for both partitions (29 passed) and SIGNOFF FAIL for the top (28 passed; failed: slack, electrical). Sign-off's placement check passed on this floorplan.

The two misses, read on rel-16's final database:

- Setup. The path leaves ``u_hop_w``'s pin at 849.2 ps (its clock pin at 281.7 ps and the partition's output arc of 567.5 ps) and crosses 16 SLVT cells and 244 um of wire, over 90.8 um, to a ready flag clocked at 439.7 ps. The final stage's Vt swap had nothing left to swap. On rel-13's routed ``hop_port_ew`` at SS (its extraction, the flow's SDC in func mode, propagated clocks), ``sw_restart`` met its partition budget of 40% with 38.9 ps to spare, through an RVT register (116.9 ps), an RVT inverter, a ``BUFx5`` and a ``BUFx2`` port buffer (105.9 ps), and the credit flags met their 35% with 34.2 to 48.2 ps: a budget that is not binding never makes the partition speed these outputs up. The useful-skew step of the ECO rounds refused the ready flag, because the paths that it launches had 41.3 ps, short of its 40 ps step and 20 ps margin.
- Slew. ``rst_n`` enters on the south edge at x = 11.2 um, and the reset synchronizer stood at (7.0, 162.8) um in the W-N channel. The second ECO round's slew repair put two buffers on the net, and legalization placed them side by side at (53.0, 49.4) um in the W-S channel, 45 um off the line, so the last one drove about 160 um of wire. The second round's own report shows the two pins over (``eco2_timing.rpt``), and no later stage repairs slew.

Probes on rel-16's databases
----------------------------

A repair-only last ECO round (development run exp16-eco4, 6 threads, from rel-16's eco3 database): the clock left alone, setup repair at every endpoint under 10 ps in sign-off's func mode, slew and hold repair, and a reroute. Before its reroute, setup repair took the worst slack from -2.6 to -4.3 ps: repair reads the nets that it changes from the session's global routes, which here read slower than the extraction that they replace. Its slew repair found 21 nets under its 30% margin. The run was stopped in detailed routing and the round dropped: in rel-5 the second round's reroute took 16.6 ps from such a path, and a mend-only third round (top-route-12) ended at -8.9 ps with a new output miss of -13.4 ps.

A slew swap in the final stage (development run exp16-final, from rel-16's eco3 database): ``wire5061``, the last of the two repair buffers, to SLVT took the RESETN pins from 0.3241 to 0.3176 ns, and the stage ended with no pin over its limit (``flow: 1 Vt swaps for slew, 0 pins over their slew limit``). Committed as ``bd23ad2``.

The partition budget. ``sw_restart`` joins the credit flags, and both keep 30% of the period (commits ``8a68826`` and ``1c238ae``; the first gave the slack figures of a probe with ideal clocks in its comment, and the second corrected them before the partitions were built): at rel-13's timing, ``sw_restart`` would miss that budget by about 55 ps and the credit flags by up to 13 ps, so the partitions' repair must speed up their output paths, and the top's paths from them gain what the partitions give. Both partitions are built again for it.

rel-17
------

rel-17 is one ``make signoff`` in a clean clone at commit ``65e3847`` (the 30% partition budget of ``1c238ae`` with the run records before it), with an empty ``build/``, at 7 threads (the ECO rounds at 4), from 14:35 to 18:58, and ``signoff run --release`` for each level once its recorded run had ended. An earlier start at ``1c238ae`` in another session gave the same partition figures at every stage that its record kept (through the second ECO round) before it was lost with that session's machine.

==========================  ====================  ====================
Stage                       ``hop_port_ns``       ``hop_port_ew``
==========================  ====================  ====================
place                       +11.4 ps, 49.7%       +10.4 ps, 50.4%
cts                         +1.0 ps, 53.4%        +3.4 ps, 53.0%
route                       -46.7 / -23.7 ps      -28.4 / +4.1 ps
eco                         -25.2 / -11.2 ps      -24.0 / +5.9 ps
eco2                        +5.3 / +3.2 ps        +7.4 / +8.0 ps
eco3                        -26.8 / +6.1 ps       +7.3 / +7.7 ps
final                       +1.9 / +5.1 ps, 54.2% +8.8 / +7.7 ps, 53.5%
                            (61 Vt swaps)         (0 Vt swaps)
==========================  ====================  ====================

Each figure is the flow's setup WNS at SS, with hold WNS at FF after the slash and utilization where it changed. The top read +9.8 ps at placement, -23.0 ps after repair, +10.6 and +3.3 ps in sign-off's func mode after the first and second rounds' register swaps, and +14.1 ps after 6 Vt swaps in the final stage, with no pin over its slew limit. Neither ECO round found a branch move that narrowed the flat range (``flat ends 1: skew 127.1 ps, 456.8 ps at u_hop_n to 583.9 ps at u_hop_s``). Of the 35 steps, 32 passed:

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS router_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL layout hop_port_ns: 1 failures, utilization 54.2%, SLVT 2.6% of 18692 cells
   FAIL layout router_top: 2 failures, region 60.4%, widest channel 11.66 um, hop_port_ns 54.2%, hop_port_ew 53.5%, SLVT 5.9% of 118902 cells
   FAIL flat timing router_top func slow: setup 1.9 ps, hold 3.2 ps, clk insertion 588.2 ps, skew 124.0 ps, clock slew 191.4 ps, 21658 clk sinks, 0 nets unannotated, 0 untimed registers, 1 failures (94 s)
   PASS flat timing router_top func fast: setup 143.9 ps, hold 7.1 ps, clk insertion 364.6 ps, skew 95.0 ps, clock slew 191.1 ps, 21658 clk sinks, 0 nets unannotated, 0 untimed registers (86 s)
   PASS handoff manifest: 40 files, commit 65e3847 (clean tree), build/handoff/manifest.csv
   failed steps: layout-hop_port_ns layout-router_top flat-timing
   32 passed, 3 failed

Sign-off passes at every level. The top keeps +14.1 ps of setup at SS in func mode (+14.9 in func_off), and its worst path now starts in the local port (``u_local.u_eject.landing`` to ``u_alloc.g_input[1].u_input.ready[0]``), no longer at a partition's pin. Hold is +4.5 ps at SS and +6.8 ps at FF, at the local port's input registers. Sign-off's placement check passed (``check_placement: clean``), and the slew swap had nothing to do. The partitions' first sign-off passed its ``record`` check this time. Flat timing fails at SS and TT on skew alone; at FF it passes (95.0 ps).

The flat skew. ``hop_port_ns`` clocks its flops from 193.4 to 308.3 ps at SS on its routed extraction (``hop_port_ew``: 223.3 to 276.7 ps), so no top tree can bring the flat range under 100 ps. Read on rel-17's ``hop_port_ns`` tree-stage database (probe, the placement's estimated wires): two of the tree's eight third-level buffers, ``clkbuf_3_0__f_clk`` and ``clkbuf_3_2__f_clk``, stood at x = 43.0 um, east of the register files, with their 17 and 21 loads (leaf buffers at x = 5 to 21 um) west of the files; those leaves' inputs read up to 210 ps of slew and arrivals of 148 to 180 ps, against 119 to 128 ps under ``clkbuf_3_4__f_clk``, which stands among its loads. Moving each tree buffer more than 25 um from the centre of its loads' box to that centre, and legalizing, took three buffers (29.9 to 46.4 um) and the flops' spread from 121.0 to 76.3 ps on that database; ``hop_port_ew``'s tree has no buffer over 22 um from its loads' centre. Committed as ``fc0c09b``.

The utilization. ``hop_port_ns`` ends 0.2 points over its 54% on the wider die (4,042 of 7,464 um2). It read 53.4% at the tree stage (rel-16: 53.0%) and gained 0.8 points in the ECO rounds' hold and setup repair. The VDD_SW region reads 60.4% against the flow's 60% (rel-16: 59.4%); its growth was not traced.

The ``--release`` runs gave SIGNOFF PASS for both partitions (29 passed, the record check among them) and for the top (30 passed), since sign-off judges neither flat skew nor the floorplan's utilization limits, which are the project's own checks.

exp17-cts
---------

A development run of ``hop_port_ns`` at commit ``fc0c09b``, 4 threads, from rel-17's scan database (same placement), to GDS and sign-off:

==========================  ==============  ============  ===========
Stage                       Setup WNS, SS   Hold WNS, FF  Utilization
==========================  ==============  ============  ===========
cts (3 buffers moved)       +3.7 ps         +8.3 ps       52.9%
route                       -74.1 ps        -1.2 ps       52.9%
eco                         -31.0 ps        +2.0 ps       53.3%
eco2                        -68.4 ps        +3.3 ps       53.6%
eco3                        -15.8 ps        +0.2 ps       53.6%
final (31 Vt swaps)         +3.8 ps         +0.1 ps       53.6%
==========================  ==============  ============  ===========

The routed flops' clock spread is 185.2 to 264.5 ps (rel-17: 193.4 to 308.3 ps), and ``signoff run`` gave SIGNOFF PASS (29 passed) with setup +3.8 ps and hold +0.15 ps. The hold margin is thin: the top's flat timing read hold inside a partition 4 to 6 ps worse than the partition alone in earlier runs, and every ECO round here ended with less hold than its 8 ps repair margin after its reroute. No top has been built on this partition.

rel-18
------

rel-18 is ``make signoff`` in a clean clone at commit ``e4904cb``, 7 threads, from 14:23. That commit sized the VDD_SW fence for 17% of growth (was 14%), and had the partitions' third ECO round mend hold to 14 ps at FF (was 8), for the 4 to 6 ps by which flat timing reads hold inside a partition worse than the partition alone. Both partitions matched their earlier runs through the second round (``hop_port_ns`` exp17-cts, ``hop_port_ew`` rel-17). In the third round the mend took far more cells than it could afford:

==========================  ====================  ====================
Third round and final       ``hop_port_ns``       ``hop_port_ew``
==========================  ====================  ====================
hold cells of the mend      956                   704
eco3                        -54.0 / +0.8 ps       -14.5 / +8.2 ps
final                       +8.1 / +0.8 ps        +1.5 / +8.2 ps
                            (162 Vt swaps)        (20 Vt swaps)
utilization                 54.3% (4,053 um2)     54.0% (3,997 um2)
==========================  ====================  ====================

Figures are setup WNS at SS and hold WNS at FF, as read by the flow. The layout check failed both partitions (``FAIL layout hop_port_ew: 1 failures, utilization 54.0%``), and the run was stopped at 15:24, as the top was starting. The reroute after the 14 ps mend kept only 0.8 ps of hold in ``hop_port_ns`` and 8.2 ps in ``hop_port_ew``, so the wider margin bought little hold for its area and setup. Commit ``e378a0f`` mends to 8 ps in every round again and keeps the fence allowance.

rel-19
------

rel-19 is one ``make signoff`` in a new clean clone at commit ``e378a0f`` (the tree buffer move of ``fc0c09b``, the fence sized for 17% of growth, the partitions' hold mend at 8 ps in every round), with an empty ``build/``, at 7 threads (the ECO rounds at 4), from 15:26, and ``signoff run --release`` for each level once its recorded run had ended.

==========================  ====================  ====================
Stage                       ``hop_port_ns``       ``hop_port_ew``
==========================  ====================  ====================
place                       +11.4 ps, 49.7%       +10.4 ps, 50.4%
cts                         +3.7 ps, 52.9%        +3.4 ps, 53.0%
                            (3 buffers moved)     (none moved)
route                       -74.1 / -1.2 ps       -28.4 / +4.1 ps
eco                         -31.0 / +2.0 ps       -24.0 / +5.9 ps
eco2                        -68.4 / +3.3 ps       +7.4 / +8.0 ps
eco3                        -15.8 / +0.2 ps       +7.3 / +7.7 ps
final                       +3.8 / +0.1 ps, 53.6% +8.8 / +7.7 ps, 53.5%
                            (31 Vt swaps)         (0 Vt swaps)
==========================  ====================  ====================

Each figure is the flow's setup WNS at SS, with hold WNS at FF after the slash and utilization where it changed. ``hop_port_ns`` repeats development run exp17-cts stage for stage, and ``hop_port_ew`` repeats rel-17. The partitions' flops are clocked from 185.2 to 264.5 ps (``hop_port_ns``) and from 223.3 to 276.7 ps (``hop_port_ew``) at SS, by the arrival records of their views. The top read +10.5 ps at placement and -17.4 ps after repair. The first and second ECO rounds read +10.3 and +10.4 ps in sign-off's func mode after their register swaps. The flat range stood at 79.4 ps and then 81.3 ps (``flat ends 1: skew 81.3 ps, 484.9 ps at u_hop_n to 566.2 ps at u_hop_s``), and no branch move narrowed it. Every branch move of the second round landed within its estimate, so the third round is a copy of the second. The final stage made 22 Vt swaps (+13.6 ps in the flow) and left no pin over its slew limit.

.. code-block:: text

   SIGNOFF PASS hop_port_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hop_port_ew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL router_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/TT: 64.53 ps (at most 60), u_ctrl.quiet_count[0]$_SDFFE_PP0P_/CLK; 5 of 7001 pins over
   PASS layout hop_port_ns: utilization 53.6%, SLVT 2.5% of 18290 cells
   PASS layout hop_port_ew: utilization 53.5%, SLVT 4.1% of 17902 cells
   PASS layout router_top: region 57.3%, widest channel 11.66 um, hop_port_ns 53.6%, hop_port_ew 53.5%, SLVT 5.9% of 117183 cells
   PASS flat timing router_top func slow: setup 3.8 ps, hold 17.8 ps, clk insertion 574.5 ps, skew 80.0 ps, clock slew 121.8 ps, 21658 clk sinks, 0 nets unannotated, 0 untimed registers (65 s)
   PASS flat timing router_top func fast: setup 139.3 ps, hold 1.3 ps, clk insertion 342.1 ps, skew 62.6 ps, clock slew 82.5 ps, 21658 clk sinks, 0 nets unannotated, 0 untimed registers (68 s)
   PASS flat timing router_top func typical: setup 108.5 ps, hold 12.7 ps, clk insertion 428.2 ps, skew 69.8 ps, clock slew 86.3 ps, 21658 clk sinks, 0 nets unannotated, 0 untimed registers (69 s)
   PASS handoff manifest: 40 files, commit e378a0f (clean tree), build/handoff/manifest.csv
   failed steps: signoff-router_top
   34 passed, 1 failed

The top's sign-off keeps +17.8 ps of setup at SS and +13.9 ps of hold at SS and +6.8 ps at FF. It fails on clock slew at TT alone: five controller registers (``u_ctrl.quiet_count[0]`` to ``[2]``, ``u_ctrl.state[2]``, ``u_ctrl.drop_local``) read 61.9 to 64.53 ps against 60 ps, and 77.0 ps at SS. All five hang on ``clkbuf_1_0__f_clk_control``, a BUFx12f with 20 controller clock pins fed by ``clkbuf_0_clk_control``. The flow reads only the slow and fast corners and checks no clock slew against the specification's limit at TT. In a probe on the final database with sign-off's TT extraction and constraints, that buffer's LVT flavour gave 61.4 ps and its SLVT flavour 59.5 ps at the worst pin, on the same wires. The SLVT flavour would clock the 20 pins about 10 ps earlier at TT. rel-17's top read 46.8 ps on this check. The ``--release`` runs gave SIGNOFF PASS for both partitions (29 passed) and SIGNOFF FAIL for the top (29 passed; failed: clocks, on the same pins).

The three project checks that rel-17 failed pass. Flat clock skew at SS is 80.0 ps (79.5 ps in func_off) at 574.5 ps of insertion, and ``hop_port_ns`` stands at 53.6%. The VDD_SW region stands at 57.3% of its 71.064 x 71.28 um fence (2,903 of 5,065 um2).

Flat hold is the thinnest figure. At FF it reads +1.3 ps, at the write data inputs of ``u_port.u_replay_buffer.u_flit_low`` in both ``hop_port_ns`` copies (``u_hop_n`` and ``u_hop_s``). The path runs from a skid entry through an OAI21, an OA21 and an SLVT ``BUFx2`` to the register file's input, which asks for 50 ps of hold. ``hop_port_ns`` alone keeps +0.15 ps at FF in sign-off. In this run flat timing reads the copies 1.2 ps better than the partition alone, not 4 to 6 ps worse as in earlier runs.

The region's growth, traced on the top's stage databases with ``scripts/region_growth.tcl`` (each figure is the area inside the fence):

==========  ===========  =====================================================================
Stage       Used         What the stage added inside the fence
==========  ===========  =====================================================================
place       2,670 um2    register files 1,030, taps 48, ``u_local``'s 10,459 placed cells 1,592
scan        2,674 um2    48 repair buffers (``wire*``) and a scan input buffer (4.7 um2)
cts         2,815 um2    the region's clock tree: 382 tree buffers (90.4 um2), 235 dummy
                         loads (26.9 um2), 206 leaf delay buffers (21.0 um2) and 17 clock
                         buffers named in ``u_local`` (2.3 um2), such as those at the
                         register files' clock pins
repair      2,885 um2    952 hold buffers (69.4 um2) and 4 setup buffers
route       2,885 um2    nothing
eco         2,900 um2    100 repair buffers (9.7 um2), 15 slew buffers, 16 hold buffers,
                         11 hold mend cells and 3 leaf delay buffers (14.8 um2 in all)
eco2        2,903 um2    12 repair buffers, 7 hold mend cells and 4 others (3.5 um2)
eco3        2,903 um2    nothing (a copy of eco2)
final       2,903 um2    nothing; 57.3% of the fence
==========  ===========  =====================================================================

Against the 2,586 um2 that the floorplan sized the fence from (the cells at the size of their scan twins, and the register files), the region grew by 12.3%, taps included. Most of that growth comes from the region's clock tree and the hold buffers of the repair after it. rel-17's region held 2,977 um2 in a 4,928 um2 fence, 74 um2 more than rel-19's from the same synthesized region. Its stage databases are gone, so it is not known which stage added them. The top's placement stage gives one of three databases from one input (see the README), so the difference may begin there. The 17% allowance keeps the region under 60% at rel-17's growth (15.1%) as well, which is 58.8% of rel-19's fence.

The tree buffer check at the top. On the top's tree-stage database, 15 of its 1,062 tree buffers stand more than 25 um from the centre of their loads. Eight drive the gated branches inside the region (8 to 10 loads each, 25.0 to 36.1 um away), three are leaves of the region's register file tree, and the others are on ``fabric_clk``, the register branch and the controller branch. The top's ECO rounds balance these branches, and flat skew passes, so the top keeps its tree as it is. The partitions' move in ``flow/lib/cts.tcl`` is not applied there.
