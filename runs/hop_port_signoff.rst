Hop port sign-off on the routed layouts (hpr-1)
===============================================

You run it with ``make signoff-hop_port_ns`` and ``make signoff-hop_port_ew`` (the full command, four jobs each). Both runs of hpr-1 end in SIGNOFF FAIL. Layout, DRC, LVS, equivalence, crossings, constraints and power pass on both masters. The failures are timing, clock slew, port skew, IR drop and gate simulation. The mutant score stands in ``signoff/pending``, and the record of a second run with ``--record`` is now in ``runs/signoff.csv``.

============  ====================================================  ====================================================
Check         hop_port_ns                                           hop_port_ew
============  ====================================================  ====================================================
slack         setup/func/SS -11.4 ps (11 endpoints, -57.9 ps in      setup/func/SS -109.2 ps (44 endpoints, -2,322 ps in
              all), ``sw_out_valid`` to ``_24728__copy2/ENA``        all), ``sw_out_valid`` to ``_24724_/ENA``
slack         hold/func/FF and hold/shift/FF -12.0 ps (19            hold/func/FF and hold/shift/FF -12.7 ps (31
              endpoints), register file ``wdata_in``                 endpoints), register file ``wdata_in``
slack                                                               hold at SS and TT in both modes, -4.3 ps and -3.3 ps,
                                                                    ``sw_grant_vc[1]`` to ``grant_q_vc[1]_reg/D``
clocks        slew/func/TT and slew/shift/TT 97.8 ps against 60      slew/func/TT and slew/shift/TT 97.0 ps against 60
              (32 of 3,671 clock pins)                               (25 of 3,671 clock pins)
clocks        port_skew/func/SS 53.4 ps against 47.1 (6 of 1,647
              port registers)
ir            VDD 1.59%, VSS 1.45% against 0.5%, at the replay       VDD 1.11%, VSS 1.05% against 0.5%, at the replay
              register file                                          register file
gatesim       all 24 runs, on the synthesized and on the final       the same
              netlist: assertion in ``local_port_ctrl``, "clamp
              enable copies disagree"
mutants       76.7% caught (23 of 30) against 85%, open              76.7% (23 of 30), open
record        no row in ``runs/signoff.csv`` in the first run        the same
============  ====================================================  ====================================================

Other figures of the runs:

==========================  ==============  ==============
Figure                      hop_port_ns     hop_port_ew
==========================  ==============  ==============
Cell area um2               3,018.6         3,049.7
Wire length um              140,210         142,940
Power mW                    39.3            39.5
Clock latency, SS           264 ps          304 ps
Clock skew                  78 ps           97 ps
Utilization                 55.2%           55.7%
DRC and LVS                 pass            pass
Router violations           0               0
==========================  ==============  ==============

Setup reads 9 ps better than the flow's global-route estimate on ``hop_port_ns`` and 9 ps worse on ``hop_port_ew``. The setup misses are the clock gate enables of the run record for the clock tree. The hold misses at FF are on the register file data inputs, which need about 50 ps of hold. Hold was repaired with a 10 ps margin on placement parasitics and not again after routing, so an ECO round of hold repair on the routed database is the next step. The hold miss of ``hop_port_ew`` at SS and TT is a switch-side input, whose minimum outside delay is 0.

The clock slew misses are at typical, where the limit is 60 ps. The worst pins are ``credit_code[26]_reg/CLK`` and ``stage_head[7]_reg/CLK``. The tree was built with no slew target of its own, and the leaves that miss need to be found and split.

The IR drop belongs to the partition grid, which this run does not change. The worst point is at a replay register file in both masters.

The gate simulation fails in the top's ``local_port_ctrl``, outside the partition, in every seed and on both netlists, while the RTL bench passes. The mutant survivors include ``!replaying`` stuck at 1 in ``tx_choice.sv`` and an inverted bit in ``route_compute.sv``. Both belong to the bench.

The record check failed in the first run because no row existed. The second run, with ``--record``, wrote the rows and gave the same figures and the same failures.
