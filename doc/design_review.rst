Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each row gives the failing case, its severity, the change that was made, and the test or run that covers it. The second group of rows comes from a later reading of the plan and the requirements, in which nothing was run. No requirement was eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one downstream credit left on a VC, the allocator went on granting that VC for five cycles before the hop port's count reached it, and a replay then stalled TX2 with four granted flits and nowhere to hold them.
     - serious
     - The allocator keeps a credit count for every output VC, taken on grant and returned by a registered notice from RX2. TX1 is a skid buffer with its own credits. TX2 keeps its counter as the final check.
     - bench run ``test=single_credit`` (passes); RTL assertions on every counter; transmit path model (passes)
   * - DR-2
     - One VC moved a flit every three or four cycles, because the grant, the head pop and the memory read each took a cycle in turn.
     - serious
     - Flit counts in the allocator, a three-flit staging queue for each VC, and a registered SEL stage.
     - bench runs ``test=single_vc`` (860 against the derived 861) and ``test=zero_load`` (11 cycles)
   * - DR-3
     - At five or six VCs one VC holds 21 to 25 flits against a credit round trip of about 30 cycles, so a single VC cannot reach line rate.
     - serious
     - The requirement is one flit per cycle per port. The specification derives the round trip and states the single-VC rate, and the workload spreads packets over all VCs.
     - bench runs ``test=workload`` (1000 on every direction) and ``test=single_vc``
   * - DR-4
     - Two routers leaving reset together restarted each other every 20 cycles, and a port that sent one INIT stayed stuck when that word was corrupted.
     - serious
     - Two-phase INIT with a seen bit.
     - link model (passes); bench run ``test=crc_errors`` (passes)
   * - DR-5
     - A router reset alone restarted with full credits and overran a neighbour that still held 20 flits, and a half-sent packet kept a VC owned for ever.
     - serious
     - A restart begins with zero credits, credits are relearned from free slots, an inbound cut packet gets a poisoned tail and the rest of an outbound one is dropped.
     - link model (passes); bench runs ``test=router_reset`` and ``test=neighbour_reset`` (pass)
   * - DR-6
     - After a CRC error on an idle word, the replayed duplicates arrived out of sequence and each drew a nack, so replays repeated for as long as traffic ran.
     - serious
     - A nack is sent only for a CRC error, clean out-of-sequence words are dropped silently, and ack and nack are taken from every clean word.
     - link model (passes); bench run ``test=crc_errors``, one replay per error (passes)
   * - DR-7
     - A register port reset alone cut a chiplet packet, a power-down never found the ejection buffer empty, and a power-up ended dropping in the middle of a packet.
     - serious
     - A local port controller in ``clk``, cleared only by ``rst_n``, sequences drop, clamps and region reset at packet boundaries.
     - bench runs ``test=fabric_reset`` and ``test=power`` (pass)
   * - DR-8
     - VDD and VSS bumps alternating on one 50 um grid halved each rail's feeds and gave about 5% drop against 1.9%.
     - serious
     - A separate 50 um bump grid for each supply, offset by 25 um, with pad-sized feed points on the M9 straps.
     - signoff ``ir`` on each rail, fed at the bump sites: 0.88% on VDD, 2.94% on VSS and 3.40% on VDD_SW against 1.9% (top-route-1); with M8 and M9 straps at 7.142 um and each pad feeding its rail's three straps, 0.89%, 1.75% and 1.74% (top-route-3, which drew no partition power); 2.28%, 2.31% and 1.78% with the partitions counted at their own runs' power (top-route-6, VDD and VSS open)
   * - DR-9
     - A 40 x 40 um quadrant of the centre had to hold 108% of its area in macros and logic.
     - serious
     - The region is sized from its contents at 60% or less, and the W and S switch-side pins sit clear of it.
     - top floorplan at 60% with the region's gates counted (run top-fp-4); clamp search ``scripts/check_clamps.tcl``, which found the region's gates outside the fence at top-place-7 (see I-1); ``scripts/check_layout.tcl`` on the routed top: region 59.6%, W switch pins at y = 134 to 160 um and S switch pins east of x = 123 um (top-route-1); region 60.05% after the top's ECO, 0.05 points over (top-route-2); 59.7% with the fence sized for 14% of growth (top-route-3, pass); 58.8% (top-route-6, pass); 60.4% in the repaired design's rel-17, 0.4 points over; 57.3% with the fence sized for 17% of growth (rel-19, pass; its growth traced stage by stage with ``scripts/region_growth.tcl``)
   * - DR-10
     - One bump fed all of VDD_SW and dropped about 3.3%.
     - serious
     - The region spans two VDD_SW bump sites, with M8 and M9 straps over it.
     - signoff ``ir`` on VDD_SW: 3.40% fed at the two VDD_SW bump sites against 1.9% (top-route-1), 1.74% after the denser M8 and M9 straps (top-route-3, pass); ``scripts/ir_region_off.tcl`` with the bench's func_off workload: VDD 3.87% against 1.9% once the register files are counted (top-route-3), 2.14% with M7 at 2.16 um over the partitions (top-route-6, open)
   * - DR-11
     - A die 200 um tall left a 21 um gap between the east and south partitions.
     - minor
     - A square die with every channel at most 12 um.
     - channel check in the top floorplan script: 11.88, 11.88, 10.80 and 5.40 um (top-fp-3); 11.66, 3.24, 10.80 and 11.66 um on the routed top (top-route-1)
   * - DR-12
     - The partition rectangle was sized before scan and repair, which raise 54% to about 58%.
     - minor
     - The rectangle is sized so that the final layout is at 54%.
     - utilization check on the final layouts: 53.9% (``hop_port_ns``) and 54.4% (``hop_port_ew``, over the limit after its pins moved to M4), run hpr-6; release 1.7 (rel-11): 53.9% and 54.0%; the repaired design (rel-17): 54.2% (``hop_port_ns``, over the limit on its wider die) and 53.5%, and 53.6% for ``hop_port_ns`` with its tree's stray buffers moved (development run exp17-cts); rel-19: 53.6% and 53.5%
   * - DR-13
     - The cell ceiling was stated loosely.
     - minor
     - The ``cells`` setting is twice the estimate and synthesis may reach 1.5 times it.
     - signoff ``size`` at every level (not run yet); synthesis gives 14,754 and 34,609 cells against settings of 44,000 and 32,000

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A router reset alone sends a single INIT with the seen bit set before it reaches RUN. If that word is corrupted, the neighbour waits in its second phase for ever, because INIT words are not sequenced and a running port ignores them.
     - serious
     - A port in its second INIT phase also finishes on any clean word that is not INIT.
     - link model: the old rule fails, the new one passes; bench run ``test=crc_errors`` (passes)
   * - R2-2
     - When a restart cut a long packet, the dropped remainder left the input VC by grants that took allocator credits which never came back, and after 32 drops the output VC stalled for ever.
     - serious
     - The allocator clears its counts on the restart notice, marks the owning input VCs as dropping, grants their remainder without credits and flags it, and an epoch bit makes the hop port discard every flit granted before the restart.
     - transmit path model (passes); bench run ``test=neighbour_reset`` (passes)
   * - R2-3
     - Credits alone cannot stop the chiplet at a packet boundary. Withholding them stalls a packet half sent, and returning them lets new packets start for ever.
     - serious
     - ``loc_stop_req`` and ``loc_stop_ack`` on the local port, handled in always-on logic. The clamps close only after the acknowledgement, and the request stays asserted while the port is off.
     - bench run ``test=power`` (passes)
   * - R2-4
     - After ``rst_n`` the chiplet still counted credits for flits that the reset discarded, and a restarted region could overrun a chiplet that still held flits.
     - serious
     - ``loc_ready`` tells the chiplet to forget its credits. After power-up the region advertises its free injection slots and the chiplet its free ejection slots before any flit moves.
     - bench run ``test=power`` (passes)
   * - R2-5
     - Complete packets still held in the local buffers at a power-down were lost without being counted, because the only condition was that every open packet had passed its tail.
     - serious
     - DRAIN also waits until both local buffers and their stages are empty and the last flit and credit have crossed the pins.
     - bench run ``test=power`` (passes)

Implementation findings
-----------------------

These rows came from the runs of the first full pass. I-6 changed only the west copy's orientation and its master's pin layer, and I-7 keeps the rule that no grant falls in a restart pulse, so none changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I-1
     - Flat synthesis of the top gave the local port's gates names without ``u_local``, so only its registers, macros and named cells were fenced. About 6,600 of its gates sat outside the fence on VDD, between region registers and the clamps, and 3,516 always-on loads were driven straight from the region.
     - serious
     - Synthesis keeps ``local_port`` a module until mapping ends and names its cells before the last flatten. The fence now holds 9,328 cells and is 66.10 x 63.72 um at 60%.
     - clamp search ``scripts/check_clamps.tcl`` on the top's layout; floorplan log of top-fp-4
   * - I-2
     - ``sw_out_valid``, a partition input, reached the skid buffer's clock gate enables through logic and missed setup by 11 and 109 ps (hpr-1).
     - serious
     - The skid buffer writes the free entry at its write pointer in every cycle, and ``sw_out_valid`` only moves the pointer.
     - partition sign-off ``slack`` (hpr-2); bench (passes); the skid buffer's assertion that no flit arrives while it is full
   * - I-3
     - With M5 and M6 straps every 5.4 um the partition dropped 1.59% against its 0.5% share, at a register file fed through one or two thin M5 straps (hpr-1).
     - serious
     - Straps at 2.16 and 4.32 um, and M5 straps every 1.08 um over each register file.
     - partition sign-off ``ir`` (hpr-2)
   * - I-4
     - Register file clock pins hung on leaves of flops broke the 60 ps clock slew limit at the typical corner (97.8 ps, hpr-1).
     - minor
     - Each register file clock pin has its own buffer one stage above a leaf.
     - partition sign-off ``clocks`` (hpr-2)
   * - I-5
     - RTL assertions fired from random start states in gate simulation, before reset had acted.
     - minor
     - Each module's assertions start after the first reset.
     - partition sign-off ``gatesim`` (hpr-2)
   * - I-6
     - The mirrored west copy (MY) faced its switch pins to the W-S channel, which then carried them beside the pin strip's 386 nets. Global routing of the top overflowed by 21,194 in gcells over the west and south copies (top-cts-2).
     - serious
     - The west copy is turned by 180 degrees, and ``hop_port_ew`` puts every pin on M4 so that the turned copy has an offset with all of them on track.
     - global routing of the top (top-place-10); floorplan track check
   * - I-7
     - The restart notice from each partition entered the allocator ahead of arbitration and missed setup by about 300 ps at every hop port (top-cts-2).
     - serious
     - The notice masks the output arbiter's grant instead of the requests. No grant goes to a hop output in its restart pulse, as before.
     - top flow timing (top-place-10); bench and the allocator's assertion that no grant falls in a restart pulse (pass); the transmit path model, which grants nothing in the pulse, is unchanged
   * - I-8
     - The link counters added the CRC error and replay pulses from the partition pins straight into 16-bit adders and missed setup by up to 270 ps (top-cts-2).
     - minor
     - Each pulse is registered next to its counter, as the drop pulse already was.
     - top flow timing (top-place-10); bench ``test=registers`` (passes)
   * - I-9
     - The top balanced each partition's branch to the middle of its view's earliest and latest register arrival, which lay 12 to 16 ps before the partitions' mean, and hold at the link inputs missed by 17 to 43 ps (top-cts-2).
     - serious
     - The views record the mean register arrival, the top balances to it with a 10 ps lead, and a partition's branch takes no delay cell that leaves its link inputs less than 10 ps of hold.
     - top flow timing after the tree; signoff ``slack`` and ``clocks`` on the routed top

Model findings
--------------

These rows came from the protocol models and changed the specification after the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A router reset at the 16-cycle minimum left RESET before the neighbour's last INIT with the seen bit set and a credit-only word had arrived. The port took the stale credit, and the VC overflowed.
     - serious
     - RESET lasts 48 cycles, longer than a link round trip.
     - link model variant ``link_short_reset`` (fails as expected) and ``link`` (passes); bench run ``test=router_reset`` with the pin-window check
   * - M-2
     - A tail granted in the cycle in which the allocator saw the restart pulse marked its input VC as dropping after its packet had ended, so the next packet was lost.
     - serious
     - The allocator grants nothing to an output in its restart cycle.
     - transmit path model variant ``txpath_grant_in_pulse`` (fails as expected) and ``txpath`` (passes); RTL assertion; bench run ``test=neighbour_reset`` restart sweep

Allocator flags review
----------------------

The registered skid, credit and head flags of the allocator and the early flags of the injection buffer (commit ``fb6d790``) were reviewed from the requirements, the specification and the change by an engineer who did not write them. Each suspected fault got a directed test, run on the RTL. The two new tests (``test=alloc_flags`` and ``test=local_flags``) are run by hand, because the sign-off bench list is at its limit of twelve runs. In addition, a simulation outside the repository held the RTL from before the change and the RTL after it side by side on the same inputs, over all fifteen tests, and found 0 differing output bits in any cycle. That harness is not kept, since it reaches inside the design. Nothing was found, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Case hunted
     - Severity
     - Fix
     - Covered by
   * - A-1
     - A restart while grants go to other outputs, with active input VCs cut to dropping.
     - none found
     - none needed
     - ``test=alloc_flags`` (8 resets in random traffic) and ``test=neighbour_reset`` (pass)
   * - A-2
     - A region reset that clears the local input VCs while their flags are set.
     - none found
     - none needed
     - ``test=local_flags`` (4 power cycles) and ``test=power`` (pass)
   * - A-3
     - A head that wins while a body flit of another input waits on the same output, and a tail followed by the next head of the same VC one cycle later.
     - none found
     - none needed
     - ``test=alloc_flags`` (pass, 2,768 and 2,979 cycles with the case)
   * - A-4
     - A credit or a skid credit that returns in the cycle of a grant, with the count at one or zero.
     - none found
     - none needed
     - ``test=alloc_flags`` (pass, 51 cycles at a count of one, 11,932 grants on a returning skid credit)
   * - A-5
     - A grant on the last ejection slot of a local output VC, and a slot returned in a grant cycle.
     - none found
     - none needed
     - ``test=local_flags`` (pass, 1,417 and 1,170 cycles with the case)
   * - A-6
     - A bypass into an injection staging queue that a pop frees in the same cycle.
     - none found
     - none needed
     - ``test=local_flags`` (pass, 32 cycles with the case)

Three mutants survive on this RTL: control mutant 98 (the local region reset of an input VC's record queue held off), control mutant 106 (a dropped head that still loads its output VC) and mutant 3 of all logic (one clamp enable bit stuck open). The new tests reach the state in which mutant 106 differs, and it still survives. By reading, none of the three can change an output: 106 rewrites only the VC field of a dropped flit at the local crossbar output, where the valid bit is 0, 98 needs a local grant during a region reset, which the controller's drain rules out, and 3 is masked by the same clamp on the credit's valid bit. No proof tool has confirmed this, so they stay listed as surviving. The bars (26 of 30 and 14 of 20) are met at 29 and 18.
