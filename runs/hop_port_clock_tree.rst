Hop port scan, clock tree and routing (hpr-1)
=============================================

Both masters were taken from the placed databases of hp-5 through scan stitching, the clock tree, repair, global and detailed routing, fill and GDS with ``make final-hop_port_ns final-hop_port_ew``. Both routed with no overflow and no router violations. Setup is not met after the tree, and hold is 7 to 10 ps short on global-route parasitics, so this run is the base for the next round and not a sign-off candidate.

Scan chains
-----------

``flow/lib/scan.tcl`` frees every SI pin, splits the 3,671 scan flops into two halves along the long side of the partition, and orders each half by nearest neighbour from the buffer of its ``scan_in`` port. The last flop drives the buffer of ``scan_out``. The order and the polarity of every stage are written to ``build/NAME/scan_chains.txt``, because SDFH has only QN and every stage inverts.

=============  =======  ======  =============  ==================
Master         Chain    Flops   Chain wire um  ``scan_out``
=============  =======  ======  =============  ==================
hop_port_ns    0        1,836   2,357          true
hop_port_ns    1        1,835   2,173          inverted
hop_port_ew    0        1,836   2,148          true
hop_port_ew    1        1,835   2,239          inverted
=============  =======  ======  =============  ==================

The partition has no synchronizer, and the stage checks that no scan flop is a synchronizer's first stage.

Clock gates
-----------

The first tree on ``hop_port_ns`` left the clock gate enables 148 ps short before repair and 65 ps short after it. Every worst path starts at ``sw_out_valid``, runs through two or three gates into the ENA pin of a clock gate, and is timed against the mean register arrival. The gate itself is clocked ahead of its flops by its own delay and a subtree of three levels:

::

    153.2 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_R)
    192.3 ^ _24738_/GCLK (ICGx1_ASAP7_75t_R)
    238.7 ^ clkbuf_0__13640_/Y (BUFx12f_ASAP7_75t_R)
    279.8 ^ clkbuf_3_2_0__13640_/Y (BUFx12f_ASAP7_75t_R)
    308.1 ^ clkbuf_4_5__f__13640_/Y (BUFx12f_ASAP7_75t_R)

Larger sink clusters did not shorten the subtree. ``flow/lib/cts.tcl`` now splits each of the 19 gates over groups of at most 40 of its own flops, with a copy of the gate at the centre of each group (57 copies in each master). The equivalence check passes with the copies in. Scratch runs on ``hop_port_ns`` at the slow corner, not kept:

=========================================  ==============  ==============  ==========
Tree                                       WNS before      WNS after       Skew
                                           repair          setup repair
=========================================  ==============  ==============  ==========
One gate per enable, stock clusters        -148.0 ps       -65.5 ps        224 ps
Clusters of 30, diameter 50 um             -151.9 ps                       248 ps
Clusters of 50, diameter 100 um, levels    -149.6 ps                       246 ps
Gate copies, stock clusters (hpr-1)        -189.8 ps       -29.3 ps        183 ps
=========================================  ==============  ==============  ==========

With copies the gap between a gate's clock pin and the mean register arrival fell from 204 ps to 158 ps. The WNS before repair is worse, because each enable now drives four gates, and repair recovers that with buffers.

The register files are taken off the clock before the tree is built and then hung on the nearest register leaf that reaches the clock pin through buffers only, 8 to 30 um from its driver.

Results
-------

=====================================  ==============  ==============
Figure                                 hop_port_ns     hop_port_ew
=====================================  ==============  ==============
Setup WNS after tree and repair        -28.3 ps        -116.2 ps
Setup TNS after tree and repair        -180 ps         -2,398 ps
Setup WNS at global route              -20.3 ps        -100.2 ps
Hold WNS at global route, fast         -7.0 ps         -9.5 ps
Hold buffers                           2,694           3,023
Skew in the timer's setup report       183 ps          240 ps
Global route overflow                  0               0
Router violations                      0               0
Cells                                  19,523          19,842
Utilization of the core                55.2%           55.7%
=====================================  ==============  ==============

The worst path of ``hop_port_ew`` after routing:

::

    Startpoint: sw_out_valid (input port clocked by clk)
    Endpoint: _24728__copy3 (rising clock gating-check end-point clocked by clk)
     233.2 ^ _24726__copy3/CLK (ICGx1_ASAP7_75t_R)
     344.3 ^ u_port.u_skid.entry_flit[269]_reg/CLK (SDFHx1_ASAP7_75t_R)
     909.3 ^ input external delay
    1139.9 ^ _24728__copy3/ENA (ICGx1_ASAP7_75t_R)
                      -72.0 1039.7   library setup time
                            -100.2   slack (VIOLATED)

Open items
----------

- The enable of several clock gates is a switch-side input through combinational logic, while the plan has every partition port read by a flop. Registering ``sw_out_valid`` ahead of the gate logic, or a shallower gated subtree, is needed before setup can close.
- The skew of 183 to 240 ps between gated and free branches gives hold misses on almost every shift path (QN to SI), which cost about 2,700 to 3,000 hold buffers, 5% of cell area, and raised utilization to 55.2% and 55.7% against the 54% of the specification.
- Hold was repaired on placement parasitics and is 7 to 10 ps short at global route. No repair was run on the routed database.
- The clock pin of ``hop_port_ew`` drives about 20 fF of wire to the root buffer (89 ps of slew at the pin).

.. image:: hop_port_ns_route.png

.. image:: hop_port_ew_route.png
