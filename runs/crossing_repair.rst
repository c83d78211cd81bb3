RTL repairs after release 1.7 (fault bench, rel-12, rel-13, rel-14)
====================================================================

Three faults of release 1.7's RTL were repaired in one change, and the repaired router was laid out once in full (run rel-13, commit ``bcb2970``). That run is not signed off: a clock gate that synthesis put on the register port's read data broke the top's clock tree, and ``hop_port_ns`` came out 0.2 points over its utilization limit. Release 1.7 (commit ``6199f82``, run rel-11) stays the last signed-off build. The synthesis fix is committed (``9281919``), but its top build, rel-14, stopped in placement.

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
