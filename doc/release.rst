Releases
========

After release 1.7
-----------------

The RTL after release 1.7 repairs three of its faults: a ``LOC_CMD`` write sampled before the router side leaves reset is discarded, a poisoned tail written after a link is back in RUN is charged to its VC's waiting-credit count, and neither reset clears a crossing field that the other side may still sample. The repaired design's last finished layout is run rel-19 (one ``make signoff`` in a clean clone at commit ``e378a0f``). Every project check passes in it: flat timing at every corner and mode (clock skew at SS 80.0 ps, insertion 574.5 ps), ``hop_port_ns`` at 53.6%, and the VDD_SW region at 57.3%. Both partitions give SIGNOFF PASS, also with ``--release``. The top's sign-off fails on clock slew at TT: 64.53 ps against 60 ps at five controller registers on one leaf of the controller branch. The repaired design is therefore not signed off and not released, and release 1.7 remains the build that meets every target. The run record is ``runs/crossing_repair.rst``.

Release 1.7
-----------

Release 1.7 is the router as built at commit ``6199f82`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-11). ``signoff run signoff/NAME.toml --release`` ran for every level in the same clone, on the figures that the run recorded in its ``runs/signoff.csv``. The run record is ``runs/release_1_7.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF PASS        SIGNOFF PASS        signed off; flat timing passes (own script)
======================  ==================  ==================  ==================================================

All 34 steps of the run passed, and the design is signed off as a whole: every level gives SIGNOFF PASS and flat timing passes at every corner and mode. The top keeps +10.9 ps of setup at SS in sign-off, in func and func_off, after 2 final Vt swaps (release 1.6: +0.3 ps after 35), and flat clock skew at SS reads 72.5 ps (91.8 ps) at 560.4 ps of insertion (577.1 ps). Three changes to the top's timing ECO give this:

- Useful skew at the capture registers. After each round's setup repair, registers under 20 ps of setup, which are the allocator's ready flags and credit counters at the end of the paths from the partitions' credit flags, get a BUFx4 in front of their clock pins where a step of 40 ps keeps 20 ps on the paths that they launch to registers outside the set, 10 ps of hold, and every such register at or before the top's own latest sink, so the flat range does not move.
- Branch moves judged on the right wires. A delay buffer on a branch head left the head net's extracted RC network with the old driver as its driver node, so the estimate dropped the head wire's delay (about 14 ps). The extraction is read again after each move with the head nets' drivers renamed, which brings the estimate within 3 ps of a routed move on the same wires.
- Every move measured. Each round records its branch moves, estimated and routed, and a clock-only third round undoes those of the second round that land more than 6 ps off their estimates, then routes and measures again. In rel-11 it undid one, which landed 1.3 ps from its estimate.

The final stage's Vt swaps now aim at 12 ps of setup. Release 1.6's ``make signoff``, rebuilt at commit ``e041cf0`` (run rel-10), passed every one of its 34 steps and gave rel-9's figures and final DEF and netlist again. The release ships every level from rel-11's routed databases.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Head wire reroute                each ECO round's reroute of a moved head wire moved the branch 12 to 15 ps
                                 off its estimate in rel-11 (first and second rounds); the clock-only
                                 round undid the second round's move though the range was within its goal
Top setup paths                  the allocator's ready flags and credit counters still set the top's worst
                                 paths; the partitions' credit flags keep 12 to 23 ps in their own budget
===============================  ==========================================================================

Release 1.6
-----------

Release 1.6 is the router as built at commit ``c18670d`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-9). ``signoff run signoff/NAME.toml --release`` ran for every level in the same clone, on the figures that the run recorded in its ``runs/signoff.csv``. The run record is ``runs/release_1_6.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF PASS (1)    SIGNOFF PASS        signed off; flat timing passes (own script)
======================  ==================  ==================  ==================================================

(1) Run again in the rel-9 clone on rel-9's databases after the partitions' recorded runs: the run's own order had started it before them, and its levels check failed alone (28 passed). The three IR scripts were run again the same way, with the partitions' power tables from their first sign-off, and pass. Commits ``b4e3910`` and ``73a93ef`` give ``make signoff`` that order.

The design is signed off as a whole for the first time: every level gives SIGNOFF PASS and flat timing passes at every corner and mode. Flat clock skew at SS reads 91.8 ps against 100 ps (release 1.5: 103.4 ps). Each register file is clocked at its flops' depth, or one stage above where that lies nearer the flops' mean, which narrows ``hop_port_ew`` from 77.0 to 61.6 ps and ``hop_port_ns`` from 66.6 to 65.1 ps, and the top aligns the ends of its branches instead of their means, with the pin buffer trim at the tree stage (flat estimate 69.7 ps) and whole delay buffers there and in each ECO round. The tree is built to 90 ps, and the release misses that goal by 1.8 ps: the last ECO round's delay buffer on the north branch, estimated at +11.8 ps, routed at +24.6 ps. The top keeps +0.3 ps of setup at SS in sign-off (+3.4 ps flat), where release 1.5 had +13.1 ps. The hand-off manifest is written before any recorded sign-off run and names commit ``c18670d`` with a clean tree. The release ships every level from rel-9's routed databases.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Flat clock skew above the        91.8 ps against the tree's build goal of 90 ps (limit 100 ps): the last
build goal                       ECO round's estimate of its own delay buffer fell 12.8 ps short
Top setup margin                 +0.3 ps at SS in sign-off after 35 final Vt swaps
``make signoff`` order           the order of commits ``b4e3910`` and ``73a93ef`` has not run end to end
===============================  ==========================================================================

Release 1.5
-----------

Release 1.5 is the router as built at commit ``87eceb5`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-8). ``signoff run signoff/NAME.toml --release`` ran for every level in the same clone, on the figures that the run recorded in its ``runs/signoff.csv``. The run record is ``runs/release_1_5.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF PASS        SIGNOFF PASS        passes sign-off; flat clock skew open (own script)
======================  ==================  ==================  ==================================================

The register files count at the specification's power, 2.0 mW for a 128x64 and 1.3 mW for a 64x64. Sign-off reads a view of each with the kit's timing and without the kit's placeholder power tables, which had counted about 5.85 mW a copy on top. The block draws 99.0 mW at the workload where release 1.4 read 215.5 mW, and IR drop passes at every level and in both power states (sign-off at the top: VDD 0.97%, VSS 0.98%, VDD_SW 0.51% against 1.9%). Two causes of a rebuild that did not repeat its release were removed: the scan stages' order of freed nets and the tool's mirroring order. Every partition stage of rel-8 gave the same database when run again on another CPU set, and the top's placement stage is the one stage found that does not. Flat timing fails on clock skew at the slow corner (103.4 ps against 100 ps), so the design is not signed off as a whole. The release ships every level from rel-8's routed databases.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Flat clock skew, slow corner     ``scripts/flat_timing_all.sh``: 103.4 ps against 100 ps, a late east
                                 branch against an early west register file after the ECO balance
===============================  ==========================================================================

Changes
~~~~~~~

- The register files count at the specification's power alone: 2.0 mW for each 128x64 and 1.3 mW for each 64x64. The kit's Liberty gave each copy about 5.85 mW from placeholder tables, and sign-off added the specification's figure on top, so the 20 register files counted about 150 mW where the specification gives 33 mW. ``make regfile-views`` writes each register file's Liberty from the kit's file without its internal and leakage power (``scripts/regfile_liberty.tcl``, which also checks the view against the kit's file), and sign-off and the IR scripts read that view. On rel-7's routed databases sign-off's timing figures read the same with either view at every level (18 of 18 slack, skew and delay figures in each partition, 25 of 25 at the top), and ``hop_port_ns`` reads 17.0 mW where it read 40.4 mW (development run regfile-power-1). Sign-off's IR then passes at the top, so the ``tool:`` row and the region-off miss are gone from ``signoff/pending``.
- Two steps gave different databases from the same input under a different heap layout, which is why a clean rebuild on another machine did not repeat rel-7. The scan stages removed the old chain nets in the order of their Tcl handles, which spell the nets' addresses, and OpenROAD's ``optimize_mirroring`` walks a hash table keyed by net addresses. The scan stages now go by database id, and ``mirror_cells`` (``flow/lib/mirror.tcl``) takes the mirroring steps in net-length and net-id order. Both were seen to change the result under another environment size or CPU set (the scan stage with nothing but a 3,000-byte environment variable), and both now give one database under every environment and CPU set tried. Every partition stage of the release run gave the same database again on another CPU set and environment (``hop_port_ns`` through its final stage, ``hop_port_ew`` through its second ECO round). Each release run now records the sha256 of every stage output (``build/signoff_logs/stage-hashes.log``, quoted in the run record).
- The power intent is written, where a form exists, so that OpenROAD's ``read_upf`` also takes it: the scope domains as ``-elements {.}`` and the output isolation rule with its supply and clamp instances in an ``-update``. No installed tool reads the UPF whole. ``read_upf`` stops at the first command it does not know (``upf_version``), and given the commands one at a time it takes the power domains and the main part of the isolation rule, 1 of the partition's 11 commands and 3 of the top's 29. ``scripts/check_upf.tcl`` reads every command with its own parser, holds it to the layout, and checks that what ``read_upf`` recorded agrees with it. Supplies, power states, the isolation supply and the clamp instances are checked by the project's parser alone.

Release 1.4
-----------

Release 1.4 is the router as built at commit ``daf6002`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-7). ``signoff run signoff/NAME.toml --release`` ran for both partitions in the same clone at the same commit, whose ``runs/signoff.csv`` and ``signoff/pending`` the run left unchanged: SIGNOFF PASS for both (29 passed, the record check among them). The top's ``--release`` run did not fit in the session, and with an open item it cannot pass. The run record is ``runs/release_1_4.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF OPEN        not run             not signed off: IR (``tool:``) open
======================  ==================  ==================  ==================================================

The top meets setup for the first time in a release run: the final stage's Vt swap on the last ECO round's routed wires (45 cells, none on the clock) took it from -4.3 to +5.5 ps at SS (commit ``3662af5``). Every other group passes but IR drop, which stays a ``tool:`` row. An earlier run from a clean clone (rel-6, commit ``fa47074``) stopped in the top's second ECO round, when the round took a delay buffer off a partition branch; commit ``daf6002`` takes it off through the resizer. The release ships every level from rel-7's routed databases.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Top IR drop (``tool:``)          sign-off lumps each partition's current: VDD 2.27%, VSS 2.31%
IR drop, region off              ``scripts/ir_region_off.tcl`` (lumped, as sign-off): VDD 2.13%
===============================  ==========================================================================

Release 1.3
-----------

Release 1.3 is the router as built at commit ``413381a`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-5). ``signoff run signoff/NAME.toml --release`` ran for every level in the same clone at commit ``22828ee``, which holds rel-5's figures in ``runs/signoff.csv`` and every miss in ``signoff/pending``: SIGNOFF PASS for both partitions (29 passed, the record check among them) and SIGNOFF FAIL for the top (28 passed, record, drc and mutants among them; failed: slack and ir, since the release bars allow no open item). The run record is ``runs/release_1_3.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF FAIL        SIGNOFF FAIL        not signed off: setup -4.3 ps, IR (``tool:``)
======================  ==================  ==================  ==================================================

Both partitions are signed off for the first time in one release: the partitions' ECO rounds of commit ``bb4ee84`` took ``hop_port_ew`` from -1.4 to +0.4 ps and ``hop_port_ns`` from +1.5 to +8.9 ps. The top's clock tree now meets flat insertion and skew (577.7 ps and 88.2 ps against 595 and 100 at SS), and flat timing passes in every corner and mode. The top misses setup by 4.3 ps at two endpoints after its second ECO round's reroute, and its IR drop stays a ``tool:`` row. The final Vt swap of commit ``3662af5``, after the run, passed sign-off's slack and electrical groups on rel-5's database (development run top-final-1), but no clean run has used it yet. The release ships every level from the run's routed databases, as the best built from the released commit.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Top setup, SS                    -4.3 ps at two endpoints in func and func_off (``u_hop_w/sw_credit_vc[2]``
                                 into ``u_alloc.g_input[3].u_input.ready[3]``): the second ECO round's
                                 reroute took 16.6 ps of its +12.3 ps
Top IR drop (``tool:``)          sign-off lumps each partition's current: VDD 2.27%, VSS 2.31%
IR drop, region off              ``scripts/ir_region_off.tcl`` (lumped, as sign-off): VDD 2.13%
===============================  ==========================================================================

Release 1.2
-----------

Release 1.2 is the router as built at commit ``12f2f5a`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-4). ``signoff run signoff/NAME.toml --release`` ran for every level in the same clone at commit ``0285fc6``, which holds rel-4's figures in ``runs/signoff.csv`` and every miss in ``signoff/pending``: SIGNOFF PASS for ``hop_port_ns`` (29 passed, the record check among them) and SIGNOFF FAIL for ``hop_port_ew`` (28 passed; failed: slack). The top's run never finished: the session ended while it ran. Of its groups that had ended, slack and ir failed, since the release bars allow no open item, and 24 passed, drc among them; mutants, levels, goals and record never ended, so the top has no --release verdict. The run record is ``runs/release_1_2.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF FAIL        SIGNOFF FAIL        not signed off: setup -1.4 ps at one endpoint
``router_top``          SIGNOFF FAIL        not finished        not signed off: setup -0.03 ps, IR (``tool:``)
======================  ==================  ==================  ==================================================

The top's setup went from -19.0 ps at 36 endpoints to -0.03 ps at one, and its hold from -15.3 ps at FF to met at every corner. Its electrical and clocks groups pass. The buffer at each partition's clock pin and the ECO's kept guides brought flat skew from 116.0 to 102.0 ps and insertion from 600.1 to 596.0 ps, each still just over its limit. ``hop_port_ew`` fell from SIGNOFF PASS in release 1.1 to 1.4 ps short of setup at one endpoint: its ECO rounds came out unlike rel-3's from the same routed database. The partitions' ECO change that followed the run (commit ``bb4ee84``) passed sign-off's slack, electrical and clocks groups on that database in development run part-12, but no clean run has used it yet. The release ships every level from the run's routed databases, as the best built from the released commit.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Top setup, SS                    -0.03 ps at one endpoint in func and func_off
                                 (``u_hop_s/sw_credit_vc[1]`` into ``u_alloc.g_input[3].u_input.ready[3]``)
``hop_port_ew`` setup, SS        -1.4 ps at ``rst_n`` into ``link_tx_word[4]_reg``
Top IR drop (``tool:``)          sign-off lumps each partition's current: VDD 2.27%, VSS 2.31%
Flat insertion and skew          596.0 ps and 102.0 ps against 595 and 100 at SS: ``u_hop_e``'s undelayed
                                 branch reached its pin 8 ps later than in development run top-route-16
Region-off IR, lumped model      VDD 2.13% (the spread model passes)
===============================  ==========================================================================

Every open item stands in ``signoff/pending`` with its figure and cause. ``make handoff`` wrote 40 files in the run, as for releases 1.0 and 1.1. The manifest (copied to ``runs/handoff_manifest.csv``) names commit ``12f2f5a`` with a dirty tree, because the partitions' sign-off had already written its figures to ``runs/signoff.csv`` in the clone when the hand-off step ran.

Release 1.1
-----------

Release 1.1 is the router as built at commit ``d18b186`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-3). The partitions' sign-off figures were recorded in ``runs/signoff.csv`` at commit ``3c9bad3``, where ``signoff run signoff/NAME.toml --release`` ran for both partitions in the same clone. It ran for the top at commit ``5761a25``, which adds the pending rows of every miss, and gave SIGNOFF FAIL with 28 checks passing, the record and clocks checks among them, and slack and ir failing, since the release bars allow no open item. The run record is ``runs/release_1_1.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF FAIL        SIGNOFF FAIL        not signed off
======================  ==================  ==================  ==================================================

Both partitions are signed off and now pass every project check, utilization included (53.8% each). The top is not signed off. Its sign-off failed only on a pending row that no longer matched (the clocks group passes: clock slew 41.4 ps, port register skew 34.1 ps), with setup (-19.0 ps at SS, from -36.1 ps), hold (-15.3 ps at FF at 58 register file inputs of the eject buffer, -4.8 ps at TT at five local port input registers) and IR drop (the ``tool:`` row) open. Slew and the top's electrical checks pass. The release ships the top from the run's routed database, as the best one built from the released commit.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Top setup, SS                    -19.0 ps at 36 endpoints in func, 32 in func_off, from the partitions'
                                 credit flags through about 16 allocator gates into its ready flags
Top hold, FF and TT              -15.3 ps at 58 eject buffer register file inputs after the second ECO
                                 round's reroute; -4.8 ps at TT at five local port input registers
Top IR drop (``tool:``)          sign-off lumps each partition's current: VDD 2.27%, VSS 2.31%
Flat insertion and skew          600.1 ps and 116.0 ps against 595 and 100 at SS: the long branches to
                                 ``u_hop_e`` and ``u_hop_n`` come 48 ps later routed than estimated
Flat timing                      setup -9.8 ps at slow, hold -15.3 ps at fast, -4.4 ps at typical
Region-off IR, lumped model      VDD 2.13% (the spread model passes)
===============================  ==========================================================================

Every open item stands in ``signoff/pending`` with its figure and cause. ``make handoff`` wrote 40 files in the run, as for release 1.0, and the top's views come from a top that is not signed off. The manifest (copied to ``runs/handoff_manifest.csv``, written by ``scripts/handoff_manifest.tcl``) names commit ``3c9bad3``, which differs from ``d18b186`` only in ``doc/plan_top.rst``, ``runs/runs.csv`` and ``runs/signoff.csv``, because the clone had been brought to the commit that recorded the partitions' sign-off before the hand-off step ran.

Release 1.0
-----------

Release 1.0 is the router as built at commit ``71edc15`` by one ``make signoff`` in a clean clone with an empty ``build/`` (run rel-2), with the sign-off figures of that run recorded in ``runs/signoff.csv`` at commit ``102238a``. The release runs, ``signoff run signoff/NAME.toml --release`` at every level, were made in the same clone at commit ``dbfa6a3``, which adds the pending rows of every miss. The run record is ``runs/release_1_0.rst``.

======================  ==================  ==================  ==================================================
Level                   make signoff        --release           State
======================  ==================  ==================  ==================================================
``hop_port_ns``         SIGNOFF PASS        SIGNOFF PASS        signed off
``hop_port_ew``         SIGNOFF PASS        SIGNOFF PASS        signed off
``router_top``          SIGNOFF FAIL        SIGNOFF FAIL        not signed off
======================  ==================  ==================  ==================================================

Both partitions are signed off. The top is not. Its sign-off fails on one pin over the slew limit (0.3462 ns against 0.32 ns, at the input of a local port input buffer that placement left 129 um from its pin), and setup (-36.1 ps at the slow corner), hold at the slow corner (-1.9 ps at one local port input register), clock slew (69.7 ps at four controller registers) and IR drop stand open. IR drop is a listed tool limitation: the sign-off grid solver hangs each partition's whole current on one node, and the project's spread-current check passes in both power states (VDD 1.05%, VSS 1.78% and VDD_SW 1.72% with the region on, VDD 1.04% and VSS 0.84% with it off, against the top's 1.9% share). The release therefore ships the top from the release run's routed database, as the best one built from the released commit.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` wrote 40 files to ``build/handoff/`` in the release run: for each level the GDS, the LEF, Liberty at the slow, typical and fast corners (one corner a session), the netlist, SPEF at each corner, the SDC of each mode and the UPF. ``build/handoff/manifest.csv`` lists each file with its level, corner or mode, size, SHA-256 and the commit, and a copy is kept as ``runs/handoff_manifest.csv`` (written by ``scripts/handoff_manifest.tcl``). The manifest names commit ``8785b3b``, which differs from ``71edc15`` only in ``runs/signoff.csv``, because the clone had been brought to the commit that recorded the partitions' sign-off before the hand-off step ran. The integration notes say how to use these files.

What is open
~~~~~~~~~~~~

===============================  ==========================================================================
Item                             Figure and cause
===============================  ==========================================================================
Top setup, SS                    -36.1 ps at 21 endpoints in func, 17 in func_off, from partition switch
                                 outputs through about 16 allocator gates into its ready flags; the
                                 partitions are built for 8 fF on those outputs and see 22 fF at the top
Top hold, SS                     -1.9 ps at ``u_local.in_flit_q[7]``, whose clock passes two lag buffers
Top slew                         0.3462 ns at ``input716/A``, a port buffer 129 um from its pin
Top clock slew                   69.7 ps at four controller registers on one 58 x 64 um leaf
Top IR drop (``tool:``)          sign-off lumps each partition's current: VDD 2.28%, VSS 2.32%
Flat insertion delay             634.5 ps against 595 ps at the slow corner (skew 91.2 ps passes)
Flat timing                      setup -34.7 ps at slow, hold -0.8 ps at fast
Region-off IR, lumped model      VDD 2.14% (the spread model passes)
``hop_port_ns`` utilization      55.1% against the 54% that its rectangle was sized for
===============================  ==========================================================================

Every open item stands in ``signoff/pending`` with its figure and cause.

RTL freeze
----------

The RTL was frozen at commit ``19f61a9``. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit ``a4f5bf4``), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit ``fb6d790``), and each input VC's ready flag and output port are registered a cycle ahead (commit ``b738b8c``). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.
