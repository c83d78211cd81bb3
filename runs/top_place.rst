Router top placement (top-gp-1 to top-place-2)
==============================================

The top was placed on the floorplan of top-fp-1 with the netlist of top-synth-1. The north-south partition views came from that partition's global placement. The east-west partition had no database, so its LEF was drawn from its floorplan settings and its Liberty was the north-south one renamed. The slack figures below therefore rest on a stand-in view of two partitions and on ideal clocks, and they are estimates.

Global placement
----------------

In top-gp-1 the timing-driven pass ended the OpenROAD session in its first repair round, with no message after the buffer count. top-gp-2 ran routability-driven only and finished with a routing overflow of 684. ``flow/router_top/global_place.tcl`` now leaves timing-driven mode out. Scan flops are swapped in, but the top's chains 8 to 10 are not stitched.

Repair
------

The library's ``place.tcl`` buffered every port. The link ports run straight to partition pins with no row under them, and detailed placement failed (top-place-1):

::

    [INFO DPL-0034] Detailed placement failed on the following 320 instances:
    [INFO DPL-0035]  output1075

``flow/router_top/place.tcl`` marks the link nets dont_touch. In top-place-2 repair ended at a slow-corner WNS of -607 ps, worst at ``loc_out_flit[91]``, and the final check found 24 cells of the local port outside the fence:

::

        final |      10 |    1099 |       44 |     80 |    16 |    +0.1% | -606.877 |   -37183.3 | -2216031.5 |   8751 | loc_out_flit[91]
    [WARNING DPL-0008] Region placement check failed (24).

No placed database was written, so ``early-placed-router_top`` has not run.

Long paths
----------

The worst path of each pair of modules after top-gp-2, in ``func`` at the slow corner, before repair (slack in ps, levels of logic):

=======  ======  ==========================================  ==========================================
Slack    Levels  Start                                       End
=======  ======  ==========================================  ==========================================
-806     22      ``u_ctrl`` drop register (merged with       ``u_alloc.g_input[*].u_input.out_vc``
                 ``loc_stop_req``)
-762     20      the same register                           ``u_alloc.g_output[*]``
-474     4       ``u_rst_router.rst_out_n``                  ``u_hop_w/rst_n`` (also N, S and E)
-257     6       ``node_y``                                  ``u_local.route_q``
-243     8       ``u_ctrl.isolated``                         ``loc_out_flit`` through the clamps
-160     12      ``u_local.u_inject``                        ``u_local.u_inject``
-73      19      ``u_alloc.g_output[*]``                     ``u_counters.loc_drops``
=======  ======  ==========================================  ==========================================

Each needs an RTL change rather than more repair: the drop decision of ``alloc_input`` and ``alloc_output`` is 20 levels deep from a single register, ``rst_out_n`` drives all four partitions and the top from one flop, the node straps feed route computation without a register, and the isolation enable reaches 270 clamp bits through the OR with ``test_mode``.
