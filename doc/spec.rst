Quabbin-RTR specification
=========================

Quabbin-RTR is a five-port wormhole router for an active interposer. Sixteen copies form a 4x4 mesh, one under each compute chiplet. Four hop ports reach the neighbouring routers through interposer PHYs, and a local port reaches the chiplet above. Every port moves one 128-bit flit per cycle in each direction at 1.0625 GHz, which is 136 Gb/s. Each hop link carries its own reliability layer: a CRC-16 on every word, sequence numbers, cumulative acknowledgements and go-back-N replay. The pins and registers are given in the interface page, and the floorplan and clocking in the plan.

Routing and flow control
------------------------

Packets are routed dimension order, x first. At node (x, y) a head with destination (dx, dy) leaves east if dx > x, west if dx < x, north if dx = x and dy > y, south if dy < y, and to the local port when both are equal. Routing is computed once, at RX2 of the input port.

Flow control is credit based, per VC, on every port. Each input VC of a hop port holds ``VC_DEPTH`` = 128 / ``NUM_VCS`` flits, rounded down (32 at ``NUM_VCS`` = 4). One slot of every hop input VC is kept free for a poisoned tail (see link restart), so a hop port advertises ``HOP_CREDITS`` = ``VC_DEPTH`` - 1 credits per VC. The local injection buffer has VCs of the same size and no restart, and advertises all ``INJECT_CREDITS`` = ``VC_DEPTH``. At ``NUM_VCS`` = 6 this gives 21 slots, 20 hop credits and 21 injection credits per VC. A credit is returned when a flit leaves the input VC at SEL.

The VC allocator gives a head an output VC at its output port that no other packet owns. The packet keeps it until its tail has been granted. A head takes the lowest-index output VC that is free and holds a credit, and contending heads are served round-robin.

Link layer
----------

The link layer sits in each hop port. The word format is given in the interface page.

Transmitter. Every flit and every credit is carried in a sequenced word, numbered modulo 64 from 0 after each restart. A sequenced word is written to the replay buffer when it is first sent and stays there until it is acknowledged. At most 63 words are outstanding. In each cycle the transmit choice stage (TX2) sends, in this order:

1. the next word of a running replay,
2. a new flit from the skid buffer, together with a waiting credit if there is one, when the window has room,
3. a credit-only word when a credit is waiting and the window has room,
4. an idle word.

A new flit never waits for a downstream credit at TX2, because the allocator grants a flit only against a credit that the hop port already holds (see allocator). A replayed word keeps its flit and credit code and gets a fresh ``ack``, ``nack`` and CRC. Waiting credits are kept as a count for each VC and sent round-robin over the VCs.

Acknowledgement. Every word that is not INIT carries ``ack`` = the last sequence number accepted in order (63 right after a restart) and ``nack``. A CRC-clean word that is not INIT updates the last acknowledged number when its ``ack`` lies inside the outstanding window, and frees the acknowledged replay slots.

Replay. A replay starts from the last acknowledged number plus one and runs to the newest word sent. When an ``ack`` passes the replay pointer, the replay continues from the oldest word not yet acknowledged, and a replay with no word left ends. The word already being read from the replay buffer when such an ``ack`` arrives is still sent once, and the far end drops it as a duplicate. This keeps the ``ack`` compare off the replay buffer's read port. It starts on a clean word with ``nack`` = 1 (after its ``ack`` is taken), or when words are outstanding and the acknowledged number has not moved for ``REPLAY_TIMEOUT`` = 96 cycles. A nack or a timeout during a replay starts it again from the new point. The timeout counter restarts whenever the acknowledged number moves or a replay starts, and is held at 0 while no word is outstanding.

Receiver. The receiver expects sequence number 0 after a restart. A clean sequenced word with the expected number is accepted: its flit goes to the VC buffer, its credit to the downstream credit counter, and the expected number moves on. A clean sequenced word with any other number is dropped without comment. A word with a CRC error is dropped, and opens an error episode if none is open. The first error of an episode sets one ``nack`` on the next word that the transmitter sends. The episode ends when a word is accepted. So a duplicate after a replay never draws a nack, and each error episode costs exactly one replay.

The ``ack`` and ``nack`` of every clean word are taken, whether or not its sequence number is the expected one.

INIT and link restart
---------------------

Each hop port has four link states: RESET, INIT1, INIT2 and RUN.

=========  ===================================  ==========================================================
State      Sends                                Leaves on
=========  ===================================  ==========================================================
RESET      all-zero words                       ``RESET_CYCLES`` = 48 cycles after its reset is released, to INIT1
INIT1      INIT with seen = 0                   any clean INIT, to INIT2
INIT2      INIT with seen = 1                   a clean INIT with seen = 1, or any clean word that is not
                                                INIT, to RUN
RUN        sequenced and idle words             a clean INIT with seen = 0, to INIT2 (a restart)
=========  ===================================  ==========================================================

In INIT1 every clean word that is not INIT is ignored. The clean word that is not INIT and ends INIT2 is taken as in RUN: its ``ack``, ``nack``, sequence number, flit and credit. In INIT2 a clean INIT with seen = 0 is ignored, and in RUN a clean INIT with seen = 1 is ignored. INIT is recognised by the credit field alone, and a credit code above ``NUM_VCS`` is ignored. CRC errors open error episodes only in RUN, and a restart closes any open episode and drops a pending nack.

RESET lasts longer than a link round trip (about 26 cycles with the PHYs' 8 each way). So every word that the neighbour sent to this port's older generation has arrived and been ignored before INIT1 starts. With a shorter RESET, the protocol model shows a stale INIT with seen = 1 and a stale credit word being taken after a minimum-length ``rst_n``, and the VC then overflows. A port in INIT2 also leaves on a clean word that is not INIT, because such a word proves that the far end has already reached RUN. Without that rule a single CRC error on the far end's only INIT with seen = 1 leaves the link dead, as the protocol model shows.

Entering INIT1 or INIT2 from RUN or RESET is a restart. At a restart the port:

- sets its next sequence number to 0, its last acknowledged number to 63 and its expected number to 0, and empties the replay buffer,
- clears every downstream credit counter and every waiting credit,
- closes every inbound packet that was open on a VC by writing a poisoned tail into that VC (``valid``, ``tail``, ``poison``, the VC, all else 0), into the slot kept free for it,
- drops the rest of every outbound packet that was cut (see allocator), and every flit that was granted before the restart,
- pulses ``sw_restart`` to the allocator and toggles its epoch bit.

While in INIT1 and INIT2 the waiting-credit count of each VC is held at the number of its free slots less one (the kept slot), and may be -1 when a poisoned tail has just used the kept slot. From RUN it goes up by one for each flit that leaves the VC and down by one for each poisoned tail that enters it, because no credit of the far end paid for that tail. So after every restart the far end learns exactly the free space, and a full VC never overflows.

Poisoned tails are written one per cycle, lowest VC first, through the RX2 register, so they enter their VCs in the first cycles after the restart. A flit that arrives with ``poison`` = 1 is forwarded like any other. The chiplet is the one that discards a poisoned packet.

Hop port pipeline
-----------------

=======  ===========  ==================================================================================
Stage    Level        Work
=======  ===========  ==================================================================================
RX1      hop port     link word registered next to its pin
RX2      hop port     CRC and sequence check, ack, nack and credit extraction, route computation
RX3      hop port     VC buffer write, or bypass into an empty VC's staging queue; notice to the allocator
RX4      hop port     VC buffer read into the staging queue
SW1      top          VC and switch allocation, grants registered
SEL      hop port     granted VC's flit taken from its staging queue and registered at the partition output
SW2      top          crossbar traversal, output VC written into the header, registered
TX1      hop port     transmit skid buffer
TX2      hop port     transmit choice, credit accounting, replay buffer write, sequence stamp
TX3      hop port     CRC stamp, word registered next to its pin
=======  ===========  ==================================================================================

VC buffer. The two 128x64 macros form one 128 x 128-bit memory, split into one circular region of ``VC_DEPTH`` flits for each VC. Each VC also has a staging queue of three flits in registers, fed by the single read port, which serves one VC a cycle. The buffer registers the grant itself, and the granted flit appears at the SEL register two cycles after the grant is at the buffer's input. A VC's memory region is never read at the address written in the same cycle. A flit that arrives at a VC whose memory region is empty and whose staging queue has room bypasses the memory and is written straight into the staging queue at RX3. The grant selects a VC, and the flit at the front of its staging queue is registered at SEL.

Transmit skid buffer. TX1 is a FIFO of ``SKID_DEPTH`` = 7 flits, because a skid credit passes a register in the allocator and can be granted again seven cycles after the grant that took it. It absorbs the flits already granted when TX2 stops for a replay. The allocator holds one skid credit for each free slot. A flit to be discarded (drop bit set, or an old epoch) still enters the skid buffer and leaves it at TX2 without being sent, one per cycle, so the hop port never returns more than one skid credit in a cycle. New flits wait while a replay runs. The epoch bit toggles one cycle after the link state changes.

Replay buffer. The two 64x64 macros hold the flits of the 64 sequence numbers, and a register array holds their 3-bit credit codes.

Allocator
---------

The allocator is in the top. For every input VC it keeps the count of flits in the VC and, for every flit, its tail bit and, for a head, its route. These come from the notices that the input port registers at RX3. For every output VC it keeps a credit count, which the grant decrements and the registered credit notice from RX2 increments. For every hop output it keeps the skid credit count.

A flit is granted only when its input VC owns an output VC, and that output VC has a credit, and its output port has a skid credit (hop outputs) or an ejection slot (local output). The allocator's credit count lags the hop port's own counter by the notice delay, so it is never larger, and a granted flit always finds its credit at TX2. The flit and credit counts let the same VC be granted in consecutive cycles.

Eligibility reaches the arbiters through registers, to keep the counters, the record queues and the packet state off the allocation path. Each input VC holds a ready flag, which says that its front flit may be granted under the rules of this section, and its output port, which is the route of a waiting head or the port of the packet in progress. Both are written one cycle ahead, once for a pop of the VC and once without. For a head, the next flag also depends on what this cycle's grant leaves at the head's output port, so each output port offers one head outcome for no grant and one for a grant to each input port, and the port arbiter's answer selects among them. The VC's own pop then chooses between its two values. The flags are exact in every cycle, so the rules in this section hold as written.

Switch allocation is separable. Each input port picks one eligible VC round-robin, and each output port then picks one requesting input port round-robin. A head wins VC allocation and switch allocation in the same cycle or waits.

``sw_restart`` and the credit notice reach the allocator through the same number of registers, so no credit notice of the old link arrives with or after the pulse. On ``sw_restart`` from the hop port of output P the allocator, in the cycle that it sees the pulse, grants nothing to P and:

- clears the credit counts of every output VC of P,
- releases every output VC of P and marks each input VC that owned one as dropping,
- toggles its epoch bit for P.

A dropping input VC is granted its remaining flits up to and including the tail without any downstream credit, with ``sw_out_drop`` = 1. Each still needs a skid credit. Every flit sent to P carries the allocator's epoch bit for P. The hop port discards every flit with ``sw_out_drop`` = 1 or with an epoch that differs from its own when it reaches the head of the skid buffer, in any cycle and any link state, and returns the skid credit. A one-bit epoch is enough because two restarts of one link are always more than ``SKID_DEPTH`` + 4 cycles apart, which the INIT handshake and the length of RESET guarantee. Granting nothing to P in the pulse cycle matters: the protocol model shows that a tail granted in that cycle marks its input VC as dropping after the packet has ended, so the next packet is lost, and a head granted then loses its head flit to the epoch check while its tail goes through. So no flit granted against a credit from before the restart ever spends a credit given after it, and no output VC stays owned.

Local port
----------

The local port and its four macros sit in the VDD_SW region. The injection side is the same VC input buffer as a hop port's (RX1, RX3, RX4, SEL), fed from ``loc_in_valid`` and ``loc_in_flit`` through an input register. In the injection buffer the pop, room and empty flags of each VC are worked out one cycle early, so the write enables of its staging slots, which drive clock gates, start at registers. The ejection side takes flits from the crossbar into the ejection buffer, which is the two 64x64 macros split into one circular region of ``EJECT_DEPTH`` = 64 / ``NUM_VCS`` flits, rounded down, for each VC (10 at ``NUM_VCS`` = 6), and sends the oldest flit of a VC that holds a chiplet credit, round-robin, through an output register. An ejection slot is returned to the allocator when its flit leaves the buffer.

Every output of the region passes an AND clamp in always-on logic just outside the fence. A clamp's output is 0 while the isolation enable is asserted.

Local port controller
---------------------

The controller is always on, in the ``clk`` domain, and is cleared only by ``rst_n``. It owns the isolation enable, the region reset, the region's clock gate and the drop state, and it takes commands from the register port.

=========  =========  =============  ===============  ==================  ==========================
State      Isolation  Region         ``loc_ready``    ``loc_stop_req``    Drops new heads for local
=========  =========  =============  ===============  ==================  ==========================
OFF        on         reset          0                1                   yes
WAKE       on         reset, then    0                1                   yes
                      run
ON         off        run            1                0                   no
DRAIN      off        run            1                1                   yes
ISOLATE    on         run            0                1                   yes
=========  =========  =============  ===============  ==================  ==========================

Power-down. A power-down command in ON moves to DRAIN. The allocator then drops every new head bound for the local port, and the rest of its packet, and counts each dropped flit. DRAIN ends when ``loc_stop_ack`` is 1, no local input VC holds a flit or owns an output VC, no local output VC is owned, no flit bound for the local port is between SW1 and the ejection buffer, the injection and ejection buffers and their stages are empty, and every injection credit has been returned on the pins. The controller then moves to ISOLATE for one cycle, which closes the clamps, and to OFF, which holds the region in reset and stops its clock.

Power-up. A power-up command in OFF moves to WAKE. WAKE starts the region's clock and holds the region reset for ``WAKE_CYCLES`` = 16 cycles, because every register in the region is reset synchronously. It then releases the reset and waits four more cycles with the clamps still closed. The controller then opens the clamps and moves to ON. The region returns ``INJECT_CREDITS`` credits for every VC on ``loc_in_credit``, and its ejection credit counts start at zero and fill from the chiplet's credits. Dropping ends for new heads only, so a packet whose head was dropped is dropped to its tail.

A region reset (OFF) also returns the allocator's state for the local port to reset: every local input VC empty and idle, and the ejection slot count of every local output VC at ``EJECT_DEPTH``.

After ``rst_n`` the controller is in OFF. ``test_mode`` = 1 opens the clamps in every state.

Clock-domain crossings
----------------------

The register port crosses into ``clk`` through one request and acknowledge pair of level signals, each through a two-stage synchronizer (four-phase handshake). The request carries the write flag, the register index and, for a command, the two command bits. The fabric side raises the request on the edge that samples the address phase, or, when the acknowledge of the access before is still high, as soon as it has fallen. The command bits start as no command when the request rises and take the write data one ``fabric_clk`` cycle later, so the ``clk`` side takes the request only in the third cycle in which its synchronized copy is high, once the data have settled, which needs ``fabric_clk`` faster than a third of ``clk`` (interface page, top-level ports). A request that ``fabric_rst_n`` drops before its data phase therefore carries no command. It then reads or acts, and raises the acknowledge with the read data. No reset clears the request's fields or the read data. The fields are loaded only for a newly accepted access and the read data only when a request is taken, so each stays held across either reset for as long as the other side may sample it.

After its own reset the ``clk`` side trusts its synchronized request from the third cycle. A request that is high in that cycle was raised before the router side left reset, or within one cycle of ``clk`` after it, and is answered without its command. Only requests that rise later are carried out. The minimum length of ``rst_n`` covers an access whose request waited for the acknowledge to fall, because ``rst_n`` clears the acknowledge and the request then rises before the router side leaves reset. The outcomes of a reset of one domain alone, among them that of a ``LOC_CMD`` write across the release of ``rst_n``, are listed with the register port in the interface page (Order and outcome where requests meet).

Resets
------

``rst_n`` and ``fabric_rst_n`` each pass a two-stage reset synchronizer in their own domain. Both synchronizers assert asynchronously and release synchronously. Every other register that has a reset takes it synchronously from the synchronized reset. The minimum lengths in the interface page cover the synchronizer and the one-cycle fan-out register of each reset. The length of ``rst_n`` also covers the crossing, as given above.

Latency and rate
----------------

Pin to pin at zero load, a flit crosses the router in 11 cycles on every path (hop to hop, hop to local and local to hop), against the limit of 12. The allocator registers every notice from the ports before it uses it, which costs one cycle and keeps the allocation path inside the period. A flit written to the VC memory because its staging queue is full is waiting behind other flits of its VC, which is contention.

The credit round trip of one hop VC runs from the cycle in which a flit leaves SEL to the cycle in which the next flit of the same VC, sent against the credit that the first one freed, leaves SEL.

============================================================  ======
Segment                                                       Cycles
============================================================  ======
credit counted as waiting, put in a word at TX2, TX3, on pin  3
PHY to the neighbour                                          8
neighbour's RX1, RX2 (credit notice)                          2
neighbour's top: notice register, SW1 grant                   2
neighbour's grant register, SEL                               2
neighbour's SW2, TX1, TX2, TX3                                4
PHY back                                                      8
RX1, RX2, RX3 (flit notice)                                   3
top: notice register, SW1 grant                               2
grant register, SEL                                           2
total                                                         36
============================================================  ======

One VC alone therefore carries ``HOP_CREDITS`` / 36 of a flit per cycle, which is 861 flits per 1000 cycles at ``NUM_VCS`` = 4. The freed slot is first counted as a waiting credit and only then taken into a word, which keeps the credit choice at TX2 on registered counts. Every port carries one flit per cycle when its traffic is spread over two or more VCs.

Power
-----

Static IR drop must stay within 3% of the supply on every rail at 1.25 times peak power, and on VDD alone with the region off. Peak power is all five ports at line rate with retries running on every hop port. Each 128x64 register file counts 2.0 mW and each 64x64 register file 1.3 mW. Both are estimates.

The kit's register file Liberty carries placeholder power tables, which give each copy about 5.85 mW at the workload whatever its size. Counted on top of the figures above, the 20 register files would draw about 150 mW where this section gives 33 mW, and every IR figure would rest on that. Sign-off and the project's IR scripts therefore read a view of each register file with the kit's pins and timing arcs and no internal or leakage power, which ``scripts/regfile_liberty.tcl`` writes from the kit's file at build time (``make regfile-views``). The figures above then reach the register files through ``power.macro_mw`` alone. The flow itself keeps the kit's file, whose timing is the same.

Models and what they leave out
------------------------------

The link protocol and the transmit path were checked in Murphi before the RTL was written. The models section of the plan gives their sizes, what they cover and what they leave out.
