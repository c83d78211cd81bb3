Hop port partitions placed (hp-3 to hp-5)
=========================================

Both masters were synthesized at full size with ``NUM_VCS`` = 4 and placed on their floorplans, with scan flops, clock gates, OCV derates and uncertainty in. Setup is repaired at the slow corner with the fast corner loaded. Hold is shown at the fast corner with ideal clocks, so it is no result until the clock tree is built.

Run hp-3 placed both, and its early sign-off failed the ``sdc`` check on every port, because the partitions' limits give no port budgets:

::

    fail input_delay/func: link_rx_word[0], link_rx_word[100], link_rx_word[101] and 157 more: no [[timing.port]] gives input_ns

The partition configurations now carry the budgets of the plan as ``[[timing.port]]`` entries, and the early runs of hp-3 to hp-5 end in SIGNOFF PARTIAL. The flops of hp-3 had no names (``_24887_``), so synthesis now names each flop after the register that it drives.

The picture of hp-4 showed every link pin bunched in about 20 um at the middle of the outer edge, because the pin placer pulls pins toward their logic. The PHY abuts the whole edge, so the floorplans now place the link pins in bit order along the full edge. Timing did not suffer:

==============================  ==============  ==============  ==============  ==============
Figure                          hp-4 ns         hp-5 ns         hp-4 ew         hp-5 ew
==============================  ==============  ==============  ==============  ==============
Setup WNS before repair         -75.6 ps        -66.6 ps        -90.6 ps        -75.6 ps
Setup WNS after repair, slow    +9.8 ps         +13.2 ps        +10.5 ps        +11.4 ps
Hold WNS, fast, ideal clocks    +9.7 ps         +9.7 ps         +6.6 ps         +6.2 ps
Cells placed                    15,693          15,849          15,682          15,805
Utilization of the core         49.2%           50.0%           49.3%           50.1%
SLVT share                      1.8%            2.2%            2.4%            2.1%
==============================  ==============  ==============  ==============  ==============

Run hp-5 also took a newer RTL (14,754 cells and 3,671 flops, against 14,649 and 3,541 at hp-4), so its figures reflect that change too.

The worst paths before repair run from the RX1 word register through the CRC check into the sequence state of the link receiver (``u_port.u_link_rx.rx_word[*]_reg`` to ``u_port.u_link_rx.packet_open[*]_reg`` and ``expected[*]_reg``, about 19 cells deep in ``link_rx``). They close after sizing and need no RTL change at this period. After repair the worst paths are spread over ``rst_n`` fan-out, the skid pointer into the downstream credit counters, and the receiver, each 10 to 15 ps positive:

::

    u_port.u_skid.read_pointer[1]_reg  u_port.u_downstream_credits.count[5]_reg  13.2
    rst_n                               u_port.u_vc_buffer.write_pointer[26]_reg   11.4

Not yet checked: the clock tree, hold after it, routing and its DRC count, and the utilization after the tree and hold buffers. The final 54% rests on an estimate of 10% growth after placement.

.. image:: hop_port_ns_place.png

.. image:: hop_port_ew_place.png
