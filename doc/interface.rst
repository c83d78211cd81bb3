Quabbin-RTR interface
=====================

This page gives what is seen at the pins and registers of ``router_top`` and at the switch-side ports of the hop port partition. It is complete enough to verify the router from its pins. Times are in cycles of ``clk`` unless a row names ``fabric_clk``. The router is parameterized by ``NUM_VCS`` (2 to 6, set to the value in the plan) and every statement below holds for any value in that range.

Flit and link word
------------------

A flit is 128 bits, a 16-bit header and a 112-bit payload. The header travels unchanged through the router except for the VC field, which every router rewrites with the output VC that it allocated.

========  ===========  ============================================================
Bits      Field        Meaning
========  ===========  ============================================================
15        ``valid``    a flit is present; a word whose flit has ``valid`` = 0 carries no flit
14        ``head``     first flit of a packet
13        ``tail``     last flit of a packet; ``head`` and ``tail`` together mark a one-flit packet
12        ``poison``   the packet was cut by a link restart and must be discarded by the receiver
11:9      ``vc``       virtual channel, 0 to ``NUM_VCS`` - 1
8:7       ``dst_x``    destination column, 0 to 3 (x grows to the east)
6:5       ``dst_y``    destination row, 0 to 3 (y grows to the north)
4:0       ``user``     carried unchanged
127:16    payload      carried unchanged
========  ===========  ============================================================

A head flit with ``valid`` = 0 has no meaning, and a word whose flit has ``valid`` = 0 carries no flit whatever its other flit bits hold. Body flits keep the destination bits of their head but the router reads them only from heads.

Each hop link carries one 160-bit word per cycle in each direction.

=========  ===========  ============================================================
Bits       Field        Meaning
=========  ===========  ============================================================
127:0      ``flit``     the flit, or an INIT body (see below)
133:128    ``seq``      sequence number of a sequenced word, else 0
139:134    ``ack``      last sequence number received in order and CRC-clean
140        ``nack``     asks the far end to replay from ``ack`` + 1
143:141    ``credit``   0 none, 1 to 6 one credit on VC 0 to 5, 7 INIT
159:144    ``crc``      CRC-16 over bits 143:0
=========  ===========  ============================================================

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no reflection and no final inversion. Bit 143 is shifted in first and bit 0 last. With this initial value an all-zero word is a CRC error, so a PHY that drives zeros is never mistaken for a running router.

A word is sequenced when its flit is valid or its credit field is 1 to 6. An INIT word has credit field 7, ``flit[15]`` = 0, ``flit[0]`` = the seen bit, and ``seq``, ``ack`` and ``nack`` all zero. Every other word is an idle word, which carries only ``ack`` and ``nack``.

Top-level ports
---------------

Every input and output of ``router_top`` is registered next to its pin, except the clocks, the resets, ``test_mode`` and the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - router clock, 1.0625 GHz
   * - ``rst_n``
     - in
     -
     - router reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fabric_clk``
     - in
     -
     - register port clock (AHB-Lite HCLK), 400 MHz, asynchronous to ``clk``, and faster than a third of the frequency of ``clk``
   * - ``fabric_rst_n``
     - in
     -
     - register port reset (HRESETn), active low
   * - ``test_mode``
     - in
     -
     - static; 1 opens the clamps and lets ``scan_en`` drive the clock gates
   * - ``node_x[1:0]``, ``node_y[1:0]``
     - in
     - static
     - this router's column and row in the mesh; change only while both ``rst_n`` and ``fabric_rst_n`` are asserted
   * - ``hop_D_rx_word[159:0]``
     - in
     - ``clk``
     - link word from the neighbour in direction D (``n``, ``e``, ``s``, ``w``)
   * - ``hop_D_tx_word[159:0]``
     - out
     - ``clk``
     - link word to the neighbour in direction D
   * - ``loc_in_valid``
     - in
     - ``clk``
     - the chiplet sends a flit this cycle
   * - ``loc_in_flit[127:0]``
     - in
     - ``clk``
     - injected flit; its ``vc`` field names the injection VC
   * - ``loc_in_credit``
     - out
     - ``clk``
     - one injection slot was freed on VC ``loc_in_credit_vc``
   * - ``loc_in_credit_vc[2:0]``
     - out
     - ``clk``
     - VC of that credit
   * - ``loc_out_valid``
     - out
     - ``clk``
     - the router delivers a flit this cycle
   * - ``loc_out_flit[127:0]``
     - out
     - ``clk``
     - ejected flit; its ``vc`` field names the ejection VC
   * - ``loc_out_credit``
     - in
     - ``clk``
     - the chiplet freed one slot of its ejection buffer on VC ``loc_out_credit_vc``
   * - ``loc_out_credit_vc[2:0]``
     - in
     - ``clk``
     - VC of that credit
   * - ``loc_ready``
     - out
     - ``clk``
     - the local port is up; while 0 the chiplet must not send and must forget its credits
   * - ``loc_stop_req``
     - out
     - ``clk``
     - the router asks the chiplet to stop injecting at the next packet boundary
   * - ``loc_stop_ack``
     - in
     - ``clk``
     - the chiplet has sent its last tail and sends nothing more while ``loc_stop_req`` is 1
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - both
     - scan shift enable
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - both
     - scan chains (see below); ``scan_out`` is 0 in the RTL, and the chains are stitched at layout

Scan chains at the top:

=========  ==================================================
Chain      Registers
=========  ==================================================
0, 1       north hop port
2, 3       east hop port
4, 5       south hop port
6, 7       west hop port
8          always-on ``clk`` registers of the top
9          the VDD_SW region, leaving it through a clamp
10         ``fabric_clk`` registers
=========  ==================================================

Local port
----------

The local port is a credit-based flit interface in both directions. Credits count flits, one per slot, separately for each VC.

Injection (chiplet to router). The chiplet may send a flit on VC ``v`` only while it holds a credit for ``v``, and spends that credit. The router returns one credit on ``loc_in_credit`` for each injected flit that leaves its injection buffer. After the port comes up, the router first returns ``INJECT_CREDITS`` (= 128 / ``NUM_VCS``, rounded down) credits for every VC, at most one per cycle, before the chiplet holds any.

Ejection (router to chiplet). The router sends a flit on VC ``v`` only while it holds a credit for ``v``. The chiplet returns one credit on ``loc_out_credit`` for each slot that it frees, and, once ``loc_ready`` rises, one credit for each slot that is free at that time. It may hold at most 63 credits of each VC outstanding at the router. Packets reach the chiplet in order within each ejection VC. Packets on different ejection VCs may pass each other.

A flit from the chiplet is a packet flit in order. The chiplet must never interleave two packets on one VC. Packets on different VCs may interleave flit by flit.

Power handshake. The chiplet follows these rules:

- While ``loc_ready`` is 0 it sends no flit and no credit, and it discards its injection credits and any packet it had started sending. Flits it has received stay its own.
- When ``loc_ready`` rises it starts from zero injection credits and returns a credit for every free slot of its ejection buffer.
- While ``loc_stop_req`` is 1 and ``loc_ready`` is 1 it finishes the packet it is sending on each VC, starts no new packet, and then raises ``loc_stop_ack``. It keeps accepting flits and returning credits until ``loc_ready`` falls.
- It lowers ``loc_stop_ack`` when ``loc_stop_req`` falls.

The router keeps ``loc_stop_req`` at 1 whenever the port is not in the ON state, so a chiplet that leaves its own reset while the port is off sees a stop request at once.

Register port
-------------

The register port is an AHB-Lite slave on ``fabric_clk``. It accepts only 32-bit accesses (``ahb_hsize`` = 2) to word addresses. Any other size, and any address not in the table, gets the two-cycle ERROR response and has no effect. A write to a read-only register is ignored and gets OKAY. Reads of registers marked *sync* and writes to ``LOC_CMD`` cross into ``clk`` and are answered with wait states. At the rated clocks such an access gets 4 wait states when the crossing is idle, or 5 when a synchronizer resolves late, and more when the access before it has not yet finished its handshake. While the router side is in reset it waits until the router leaves reset. All other accesses complete with no wait state. Back-to-back transfers are accepted in every combination.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5152_0001
   * - 0x004
     - ``NODE``
     - RO
     - [1:0] ``node_x``, [9:8] ``node_y``, [19:16] ``NUM_VCS``
   * - 0x008
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - 0x00C
     - ``LOC_CMD``
     - WO
     - [0] power down, [1] power up, [31:2] ignored; reads as 0 (*sync*)
   * - 0x010
     - ``LOC_STATUS``
     - RO
     - [2:0] state, [8] 1 in WAKE, DRAIN and ISOLATE (*sync*)
   * - 0x014
     - ``LOC_DROPS``
     - RO
     - flits dropped because the local port was off or draining, 32 bits, wraps (*sync*)
   * - 0x018
     - ``LINK_STATUS``
     - RO
     - [0] north, [1] east, [2] south, [3] west link up (*sync*)
   * - 0x020
     - ``LINK_N``
     - RO
     - north link, both fields wrap (*sync*):

       - [15:0] words received in RUN with a CRC error
       - [31:16] replays started, one for each cycle in which a nack is taken or the replay timeout expires, also when no word is left to replay
   * - 0x024
     - ``LINK_E``
     - RO
     - the same for the east link (*sync*)
   * - 0x028
     - ``LINK_S``
     - RO
     - the same for the south link (*sync*)
   * - 0x02C
     - ``LINK_W``
     - RO
     - the same for the west link (*sync*)

Bits not listed read as 0. ``LOC_STATUS`` state codes: 0 OFF, 1 WAKE, 2 ON, 3 DRAIN, 4 ISOLATE.

Order and outcome where requests meet:

- A ``LOC_CMD`` write with both bits set, or with neither, is ignored. A power-down command is taken only in ON, and a power-up command only in OFF. In any other state the command is ignored. A command never queues.
- A ``LOC_CMD`` write whose address phase is sampled while ``rst_n`` is asserted, or before the router side ends its reset, waits until the router leaves reset and is then discarded. One sampled within one cycle of ``clk`` after the router side ends its reset may be carried out or discarded, and one sampled later is carried out. A command whose crossing is in progress when ``rst_n`` asserts is either carried out before the reset or discarded, and in both cases the port is OFF after the reset.
- A *sync* access that is in progress when ``fabric_rst_n`` asserts is abandoned. A command written within 12 cycles of ``fabric_clk`` before ``fabric_rst_n`` asserts may or may not be carried out. The local port state is never changed by ``fabric_rst_n``.
- A *sync* read returns a value sampled in ``clk`` after the read's address phase and before its data phase ends.
- The ``LOC_DROPS`` and link counters are cleared only by ``rst_n``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the router side: the hop ports, the allocator, the crossbar, the counters, the local port controller (which puts the port OFF and holds the region in reset) and the ``clk`` side of the crossing except the read data returned
     - the register port and the read data returned
   * - ``fabric_rst_n``
     - 8 cycles of ``fabric_clk``
     - the register port, its request flag and its acknowledge synchronizer
     - the request's write flag, index and data, the local port, the links and every counter
   * - region reset
     - 16 cycles (held by the controller while OFF and through WAKE)
     - the local port logic and its buffers
     - everything outside the region

``clk`` must run while ``rst_n`` is asserted, and ``fabric_clk`` while ``fabric_rst_n`` is asserted, because every register behind a synchronizer is reset synchronously. Each reset clears its two-stage synchronizer at once and passes a fan-out register on the next rising edge of its clock, so the registers behind it are reset on the second rising edge after the pin asserts, and the pins show the running router until then.

From the second rising edge of ``clk`` after ``rst_n`` asserts until each hop port enters INIT1 (48 cycles after the router side ends its reset), the hop ports transmit all-zero words and ignore their received words. From the same edge the local port is OFF, with ``loc_ready`` = 0, ``loc_stop_req`` = 1, and ``loc_in_credit``, ``loc_in_credit_vc``, ``loc_out_valid`` and ``loc_out_flit`` clamped to 0. From the second rising edge of ``fabric_clk`` after ``fabric_rst_n`` asserts until its reset ends, the register port takes no transfer and drives ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0.

The register port's reset ends on the fourth rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, when the release has passed the synchronizer and the fan-out register. A transfer whose address phase is sampled on that edge or later is accepted, so the first cycle after the reset ends can carry a transfer. An AHB-Lite master on the same reset must leave it through a synchronizer of at least the same depth. The router side ends its reset the same way, on the fourth rising edge of ``clk`` after ``rst_n`` rises.

Switch-side ports of the hop port
---------------------------------

``hop_port`` is placed four times and has no parameter that differs between copies. Every output is driven by a register and every input is read by a register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - router clock, and the synchronized router reset (synchronous, active low)
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan; ``scan_out`` is 0 in the RTL
   * - ``node_x[1:0]``, ``node_y[1:0]``
     - in
     - node coordinates for route computation
   * - ``link_rx_word[159:0]``, ``link_tx_word[159:0]``
     - in, out
     - the link words at the outer edge
   * - ``sw_notice_valid``, ``sw_notice_vc[2:0]``, ``sw_notice_head``, ``sw_notice_tail``, ``sw_notice_route[2:0]``
     - out
     - one flit entered input VC ``sw_notice_vc`` (RX3), with its type and, for a head, its route
   * - ``sw_grant_valid``, ``sw_grant_vc[2:0]``
     - in
     - the allocator granted input VC ``sw_grant_vc`` one flit (SW1)
   * - ``sw_in_valid``, ``sw_in_flit[127:0]``
     - out
     - the granted flit, two cycles after its grant (SEL)
   * - ``sw_out_valid``, ``sw_out_flit[127:0]``, ``sw_out_drop``, ``sw_out_epoch``
     - in
     - a flit from the crossbar (SW2), with its output VC already in its header
   * - ``sw_skid_credit``
     - out
     - one transmit skid slot was freed
   * - ``sw_credit_valid``, ``sw_credit_vc[2:0]``
     - out
     - one downstream credit for VC ``sw_credit_vc`` was taken from a link word (RX2)
   * - ``sw_restart``
     - out
     - one-cycle pulse: the link restarted
   * - ``stat_link_up``, ``stat_crc_error``, ``stat_replay``
     - out
     - link in RUN; a CRC error was seen; a replay started

Route codes: 0 north, 1 east, 2 south, 3 west, 4 local.
