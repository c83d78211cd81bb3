Router top early sign-off (top-early-1, top-early-2)
====================================================

``signoff run signoff/router_top.toml --early build/router_top/synth.v`` was run on the netlist of top-synth-1 in the three modes ``func``, ``func_off`` and ``shift``.

The first run failed the ``sdc`` check on ports that the specification's port table does not list:

::

    fail input_delay/func: node_x[0], node_x[1], node_y[0] and 9 more: no [[timing.port]] gives input_ns
    fail driver/func: clk, fabric_clk, fabric_rst_n and 13 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/func_off: loc_stop_ack, node_x[0], node_x[1] and 10 more: no [[timing.port]] gives input_ns

The straps, test and scan pins, the clocks and resets, and the local port pins in ``func_off`` now have entries in ``signoff/router_top.toml``. The controller's own pins (``loc_stop_ack``, ``loc_ready``, ``loc_stop_req``) keep the local port budget of 470 ps in ``func_off``, and the clamped data pins carry a driver and a load only.

=========================  ===========  ===========
Check                      top-early-1  top-early-2
=========================  ===========  ===========
sdc                        22 of 30     30 of 30
constrained                26 of 26     26 of 26
exceptions                 3 of 3       3 of 3
Verdict                    FAIL         PARTIAL
=========================  ===========  ===========

The second run reported 24,662 timed endpoints and 432 endpoints under the 13 exceptions. Both resets are timed by ``set_max_delay`` alone. Both runs read the north-south partition views written from that partition's global placement, and, because the east-west partition had no database, a copy of the same Liberty renamed to ``hop_port_ew`` with a LEF drawn from its floorplan settings. Paths into the east and west partitions are therefore not judged on their own views yet.
