CI flow supply check (hp-2)
===========================

The first ``make ci-flow`` reached global placement of ``hop_port_ns`` and failed its supply check:

::

    ci: place1162/VSS is not on a GROUND net
    ci: place1161/VDD is not on a POWER net
    ci: 2588 unconnected supplies

Timing-driven global placement inserts and resizes buffers, and these new cells were never connected to VDD and VSS. The stage now runs ``global_connect`` before it writes its database, and so does the placement stage after repair.

The next run still failed, now in ``check_power_grid`` (``PSM-0069``, with ``PSM-0039`` for each cell). After global placement no cell stands on a row, so none touches a rail. At that stage the grid is checked as in floorplanning, and every supply pin is checked by net instead:

========================  =======  ======
Figure                    before   after
========================  =======  ======
Supply pins off their net  2,588    0
check_power_grid          failed   passed
========================  =======  ======

Each of the four CI failures was then seen on a damaged copy of the database (a renamed port, a macro moved onto its neighbour, one VDD pin cut off), and each made ``ci_checks.tcl`` exit 1 with its own line. The floorplan check was seen to fail on a copy with ``sw_restart`` moved to the outer edge. All four were seen again on the databases of hp-5. The damaged copies were made in the build folder and are not kept.

``make ci-flow`` took 2 min 34 s from synthesis to the checks with 4 threads.
