Router top placement (top-gp-1 to top-place-7)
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

Placement on the changed RTL (top-synth-2 to top-place-7)
---------------------------------------------------------

The RTL now keeps each clamp as an ``AND2x2_ASAP7_75t_R`` cell, drives the clamps from ten registered enable copies, gives each partition and each top unit its own reset register, and registers the node straps, the allocator's drop flags and the returned skid credit. top-synth-2 has 34,601 standard cells (6,961 flops, 13 clock gates, 273 clamps) and 4,712 um2 of standard cell area. Synthesis kept 273 of the 277 clamp bits in the RTL, because the other four drive nothing. Both partitions now have views written from their placed databases, one corner a session, so the figures below no longer rest on a stand-in view. Clocks are still ideal.

The floorplan (top-fp-2) steps the partitions onto the top's tracks, as the plan describes. The die is 214.92 x 213.84 um, and the link pins of all four copies are on track. The fence is sized with scan flops counted and grew to 66.10 x 47.52 um. The ten clamp enable copies and the four reset synchronizer stages stay out of scan (6,947 flops swapped). In ``func_off`` the SDC finds the clamp enables by the pattern ``u_ctrl.clamp_open*`` and holds all ten at 0:

::

    flow: u_hop_s hop_port_ns R180 at 61.56 0.0, pins off track by layer: M5 0 M3 92
    flow: u_hop_w hop_port_ew R180 at 0.0 5.4, pins off track by layer: M4 0 M6 93
    router_top.sdc: 10 clamp enable copies held closed

Four placement runs failed before the fifth passed:

- top-place-3 stopped in legalization after ``repair_design``. Global placement had left 15 always-on cells just inside the fence, and the clamp band round it is closed to them as well, so the nearest free row lay outside the placer's window of 27 um (``DPL-0036``). ``flow/router_top/place.tcl`` now legalizes with a window of 60 um (top-place-4 ran with an unbounded one).
- top-place-4 reached -185 ps, worst at the SE pin of allocator flops. The flow leaves ``scan_en`` free and gave it a functional cycle into 6,947 scan flops with no buffer tree yet, which is the fault that the partitions met in hp-1. The SDC now gives ``scan_en`` and ``test_mode`` ten cycles for setup in the flow's own mode only. Sign-off's modes hold both pins by case analysis.
- top-place-4 also left one clamp (``u_iso_out.g_bit[111].u_and``) outside its band (``DPL-0008``). In top-place-5 the clamps were set dont_touch, and ``repair_design`` then stopped because it could not buffer an enable copy in front of them (``RSZ-3006 Failed to insert buffer before loads for net clamp_open[4]``). That setting was taken out again.
- top-place-6 reached -5.6 ps, and the same clamp failed the region check after a clean legalization. The clamp band was made of four butted boxes, and a cell that straddles a seam is legal to the placer but not to the check. In top-fp-3 the four boxes overlap at the corners, and top-place-7 passed ``check_placement``.

In top-place-7 the placement step moved 0 new cells into the fence after ``repair_design`` and 10 after ``repair_timing``, each driven from a fenced cell, and 3,711 cells ended on VDD_SW (3,701 after the grid step). No cell of the local port ended outside the fence:

::

        final |       2 |    2070 |      396 |     13 |   209 |    +0.2% |   -3.433 |    -2614.6 |       -3.4 |     11 | u_alloc.g_input\[0\].u_input.head_drop\[3\]$_DFF_P_/D
    flow: stage place: setup WNS -2.6 ps TNS -2.6 ps (slow), hold WNS -55.6 ps TNS -13460.3 ps (fast), 35599 cells, SLVT 13.5%, utilization 80.5%

=================================  ================  ================
Figure                             top-place-2       top-place-7
=================================  ================  ================
Setup WNS, slow corner, ``func``   -607 ps           -2.6 ps
Setup TNS, slow corner             -2,216,032 ps     -2.6 ps
Violating endpoints                8,751             1
Cells outside the fence            24                0
Cells, blocks and macros aside     not written       35,599
SLVT share                         not written       13.5%
East-west partition view           stand-in          placed database
=================================  ================  ================

The target of -47 ps is met. The worst path starts at the skid credit counter of the east output (``u_alloc.g_output[1].u_output.g_skid.u_skid.nonzero``), runs through 25 levels of the output arbiter, the grant and the pop of the north input's record queue, and ends at that input's registered drop flag (``u_alloc.g_input[0].u_input.head_drop[3]``). The flag is computed from the next packet state, which follows this cycle's grant, so it carries the whole allocation path. That is a cause in the RTL, and it is left as it stands at -2.6 ps.

The utilization figure counts the partitions and macros against the whole die. Hold is not repaired before the clock tree, so the -55.6 ps at the fast corner (partition outputs to ``hop_*_tx_word`` with ideal clocks) is not judged here. Scan chains at the top are still not stitched, and the 92 M3 pins of S and 93 M6 pins of W are off track.

Early sign-off
--------------

``make early-router_top`` on the netlist of top-synth-2 (top-early-4) and ``make early-placed-router_top`` on the database of top-place-7 (top-early-5) both gave SIGNOFF PARTIAL with no failure in ``func``, ``func_off`` or ``shift``. Both read the placed views of both partitions:

::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 142 s
    PASS  constrained  26 of 26 items passed, 143 s
    PASS  sdc          30 of 30 items passed, 145 s
    figures: timed_endpoints=24983 exceptions=13 excepted_endpoints=456 max_delays_ns=13.441

The picture of the placed top is ``runs/router_top_place.png``.
