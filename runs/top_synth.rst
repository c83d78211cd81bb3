Router top synthesis (top-synth-1)
==================================

The top was synthesized at full size with ``NUM_VCS`` = 4 and the four hop ports as black boxes. The partitions had no placed database yet, so their interface stubs, written from their RTL by ``flow/router_top/stubs.tcl``, stood in for the Liberty views. Only the ports of the black boxes matter to synthesis, so the netlist is the one that the views will give.

Two earlier attempts decided how the top is synthesized:

- The first run read the kit's register file models along with the RTL and built the four memories of the local port from flops (99,745 cells, 31,220 flops). The top's sources now leave out ``rtl/macros``, and the macros come from their Liberty.
- The second run lost every register name (``_59341_``), so neither the fence nor the SDC could find the local port or its controller. ``flow/lib/top_synth.tcl`` adds ``rename -wire`` after the generic synthesis, which gives names such as ``u_ctrl.isolated$_SDFF_PN1_``.

From ``synth_stat.txt``:

::

    33894 5.59E+03 cells
        4    1.516   DFFASRHQNx1_ASAP7_75t_R
     6841 1.99E+03   DFFHQNx1_ASAP7_75t_R
       13    3.412   ICGx1_ASAP7_75t_R
   Chip area for module '\router_top': 5593.150960

===========================================  ==============  ==============
Figure                                       Before          top-synth-1
===========================================  ==============  ==============
Standard cells, without macros and blocks    99,737          33,886
Flip-flops                                   31,224          6,845
Clock gates                                  207             13
Standard cell area                           14,356 um2      4,584 um2
Register file macros                         0               4 (1,009 um2)
===========================================  ==============  ==============

The top is about twice the estimate of 16,000 cells and below the specification's ceiling of 1.5 times the locked 32,000. The synthesized netlist has no separate clamp cells. ABC merged each AND clamp of ``iso_clamp`` into the logic behind it (for example an ``AND4x1`` that also takes the isolation enable), so the clamps cannot be found, placed outside the fence or checked until ``iso_clamp`` instantiates kit cells.
