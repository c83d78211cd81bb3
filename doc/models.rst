Protocol models
===============

The hop link's retry and restart rules, and the transmit path that feeds them, are checked in two Murphi models before the RTL is trusted. The link model (``model/link.m``) works at the level of messages, with two link ends joined by two channels. The transmit path model (``model/txpath.m``) follows one output port cycle by cycle, from the allocator's grant to the transmit choice stage (TX2). Both are run by rumur, and each is kept at the smallest size at which words, credits and restarts collide.

Running the models
------------------

You run every model from the top of the checkout with ``make model``, or from ``model/`` with ``make``. Each run generates the verifier, compiles it with ``-O2 -mcx16``, explores the whole state space and prints its result. The build outputs and the full logs, counterexample traces included, go to ``build/model/``. The runs that are expected to fail use one thread, so that their traces are the shortest ones and do not change from run to run. A run that passes when it should fail, fails for another reason, or does not finish within 15 minutes makes ``make model`` fail. CI does not run the models.

Each variant is the same source file with some constants changed. You can run one of them alone, for example ``make -C model link_old_init2``.

Results
-------

The figures come from one ``make model`` run on 4 threads, which took 7 minutes in all.

========================  ========  ==========  ==========  ====================================================
Run                       Expected  States      Time        Outcome
========================  ========  ==========  ==========  ====================================================
``link``                  pass      12,558,748  228 s       no error, no deadlock, liveness holds
``link_old_init2``        fail      569,103     16 s        liveness violated, link dead after one CRC error
``link_short_reset``      fail      12,952      below 1 s   VC credit count above the advertised credits
``txpath``                pass      872,234     182 s       no error, liveness holds
``txpath_grant_in_pulse`` fail      1,501       below 1 s   a packet dropped that no restart had cut
========================  ========  ==========  ==========  ====================================================

Link protocol model
-------------------

Each end holds the link state (RESET, INIT1, INIT2, RUN), a transmitter with its replay buffer, replay pointer, downstream credit counter and waiting credits, and a receiver with its expected sequence number, error episode and VC buffer. Each channel is a FIFO whose depth stands for the PHY delay. A CRC error turns the word at the head of a channel into a bad word. A reset may hit either end at any time.

==========================  ========================  ===============================
Item                        Model                     Design
==========================  ========================  ===============================
Sequence numbers            modulo 4, window of 3     modulo 64, window of 63
Channel depth               2 words                   PHY and registers, about 12
VCs                         1, with 2 slots           ``NUM_VCS``, 32 slots each
Credits advertised          1 (one slot kept)         ``HOP_CREDITS`` = 31
Packets                     2, of 1 or 2 flits        any length
CRC errors                  at most 2                 any
Resets                      at most 1                 any
==========================  ========================  ===============================

The model covers cumulative acknowledgement, a nack only for a CRC error, silent dropping of clean out-of-sequence words, replay on nack and on timeout, two-phase INIT, and the restart with zero credits, a poisoned tail for a cut inbound packet and dropping to the tail for a cut outbound packet. It checks the following:

- Every accepted word comes from the sender's current stream, in order, without duplicates, and every packet arrives once with its head before its tail. Only a restart may lose a packet, and an inbound packet that it cuts is closed by a poisoned tail.
- An acknowledgement that frees a replay slot belongs to the current generation of the sender.
- A flit never arrives without a credit, the kept slot is always free for the poisoned tail, and no counter leaves its range. When the link is quiet, the sender holds exactly the advertised credits.
- No state is stuck, and from every state the link can reach RUN at both ends with every packet delivered or cut and no VC owned.

The model leaves out the following, to keep the state space small:

- Packets flow in one direction only. The other direction carries credits, acknowledgements and nacks, so both sequence spaces are used.
- An idle word is sent only when it carries a new ack or a nack, while the design sends one in every idle cycle. The model sets a new ack after every duplicate that it drops, so an ack lost to a CRC error is always sent again.
- A timeout is allowed at any time while words are outstanding and no replay runs. A timeout cannot expire during a replay in the design, because ``REPLAY_TIMEOUT`` (96 cycles) is longer than the longest replay (63 words) and the counter restarts when a replay starts.
- The CRC is taken to detect every corrupted word. A port in RESET sends at most one all-zero word.

Timing enters the model in two places only. In INIT1 and INIT2 a port sends an INIT of its current state in the same step as it takes a word, since the design sends a word in every cycle. A port leaves RESET only after every word that was in flight at its reset, and every word that the far end sent before it had taken those, has arrived (``LONG_RESET``).

Findings
~~~~~~~~

With the earlier INIT2 rule, which ends INIT2 only on a clean INIT with the seen bit set, one CRC error leaves the link dead (``link_old_init2``). A port that reaches RUN stops sending INIT. If the far end is still in INIT2 and the only INIT with the seen bit set that reached it was corrupted, it waits for ever. The run with no CRC error passes. With the specification's rule, which also ends INIT2 on any clean word that is not INIT, the link comes up in every case.

The specification's rule is safe only if RESET lasts longer than one link round trip (``link_short_reset``). If a port leaves RESET too soon, an INIT with the seen bit set that the far end sent before the reset can move the port to INIT2, and a word from the far end's old generation then moves it to RUN and is accepted. The credit on that word was learned before the reset, so the far end holds one credit more than the port's free slots, and the VC can overflow. The same cause also gives an acknowledgement from an old generation. A round trip is about 25 cycles (TX2, TX3, 8 cycles of PHY, RX1 and RX2 in each direction, and one cycle at the far end). RESET as specified ends on the second cycle after ``rst_n`` is released, which is about 20 cycles after the assertion for an ``rst_n`` of the minimum 16 cycles, so it is too short.

Transmit path model
-------------------

The model follows one output port of one router, and one rule firing is one clock cycle. It contains the allocator's credit count for each output VC, its skid credit count, output VC ownership, the input VCs with their dropping flags, and the epoch bit. It also contains the registered notices (credit notice from RX2, skid credit, ``sw_restart``), the SW1, SEL and SW2 registers, the TX1 skid buffer, and the hop port's credit counters, epoch bit, replay window and transmit choice. The far end's VC buffers take each flit at TX2, drain at any time, and return credits through RX2. Acks, nacks, credits, the restart and the end of INIT arrive at RX2 in any cycle that the link state allows.

==========================  ========================  ===============================
Item                        Model                     Design
==========================  ========================  ===============================
Output VCs                  2, with 2 credits each    ``NUM_VCS``, 31 credits each
Input VCs competing         2                         up to 5 ports of ``NUM_VCS``
Packets per input VC        2, of 1 or 2 flits        any
``SKID_DEPTH``              2                         6
Replay window               2 words                   63 words
Restarts                    at most 2                 any
INIT                        at least 6 cycles         at least a round trip
==========================  ========================  ===============================

It checks the following:

- TX2 never finds the hop port's counter at zero when it sends a new flit.
- The skid buffer never overflows, and the allocator's skid credits plus the flits past SW1 and a pending skid notice always add up to ``SKID_DEPTH``.
- Apart from the cycle that the restart pulse takes to reach the allocator, the hop port's counter for each VC equals the allocator's count, plus the current-epoch flits between SW1 and TX2, plus a pending credit notice. So after a restart the two counts agree once the flits in flight have drained, and no credit is lost.
- The epoch bit of every flit at TX2 tells the same as a full restart count, so an old flit is never taken for a current one.
- Only flits of a packet that a restart cut are dropped, the far end sees every packet with its head before its tail, and its VC buffers never overflow.
- From every state every packet can leave and no output VC stays owned.

The depth of the skid buffer does not change these checks, because the skid credit invariant holds at any depth. The depth sets only the rate. A skid slot taken by a grant in cycle t is freed at TX2 in cycle t + 4 at the earliest (SEL, SW2, TX1), and the allocator can use its notice in cycle t + 5. So five slots keep one grant per cycle, and six leave one cycle of margin or cover an allocator that uses the notice one cycle later.

The model leaves out credit-only words and the waiting credits of the port's own input VCs, which only fill the replay window. Switch allocation is a free choice among the eligible input VCs in place of round-robin, so fairness is not checked. The link and the far end are abstracted as above, and the local port is not modelled.

Findings
~~~~~~~~

If the allocator grants a flit to output P in the cycle that it sees ``sw_restart``, a packet that no restart cut is dropped (``txpath_grant_in_pulse``). The pulse marks every input VC that owned an output VC at the start of the cycle as dropping. When the tail of that input VC's packet is granted in the same cycle, the mark stays after the packet has ended, and the whole of its next packet is dropped. A head granted in that cycle meets the opposite fault. Its input VC is not marked, the head is discarded for its old epoch, and once the link is up again its tail is sent with a new credit and reaches the far end without its head. The second fault shows when the first check is taken out of the variant.

With restarts closer together than ``SKID_DEPTH`` + 4 cycles, the epoch bit can return to its old value while an old flit is still in the skid buffer, and that flit is sent against a new credit. In the design the INIT handshake and the length of RESET keep two restarts of one link much further apart, so the model requires that gap.

Decisions for the specification
-------------------------------

Writing the models needed the choices below. The models pass with them, and the specification must state each one.

=====  ===========================================================================================
No.    Decision
=====  ===========================================================================================
1      RESET lasts at least one link round trip from the assertion of ``rst_n``. Any hold of more
       than the round trip of about 25 cycles after ``rst_n`` is released serves for any ``rst_n``
       length. The specification holds RESET for ``RESET_CYCLES`` = 48 cycles.
2      A clean word that is not INIT and moves a port from INIT2 to RUN is then handled as in RUN,
       so its ack, nack, sequence number, flit and credit are taken.
3      In INIT1 and INIT2 a word with a CRC error is dropped and opens no error episode. A restart
       closes any episode and clears a pending nack.
4      In INIT2 a clean INIT with the seen bit clear is ignored.
5      When an ack passes the replay pointer, the replay goes on from the oldest unacknowledged
       word, and a replay with no word left ends.
6      The allocator grants nothing to output P in the cycle that it sees ``sw_restart`` from P.
7      TX2 discards a skid head that has ``sw_out_drop`` = 1 or an old epoch in any cycle and in
       any link state, one per cycle, whatever word it sends, and returns its skid credit.
8      A flit of a dropping input VC needs a skid credit but no downstream credit.
9      ``sw_restart`` and the credit notice reach the allocator with the same delay, so no credit
       notice arrives in the cycle of the pulse.
10     The allocator may use a credit or skid notice in the cycle that it arrives. A design that
       waits one more cycle grants a subset of what the model grants and is also covered.
=====  ===========================================================================================
