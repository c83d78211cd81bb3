Hop port placement with scan enable at speed (hp-1)
===================================================

The first placement of ``hop_port_ns`` ended far from timing and failed its placement check. Both faults came from the flow, not from the RTL.

Cause
-----

The flow leaves ``scan_en`` free so that repair sees the shift paths. It was constrained like a switch-side input, 565 ps into a 941 ps cycle, and it fans out to the SE pin of every one of the 3,536 scan flops. Its buffer tree cannot fit in what is left of the cycle, and every flop became an endpoint that repair could not mend:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -768.152 |    -1457.4 |  -939683.5 |   3516
       final  |      60 |     318 |       66 |     41 |     0 |    +0.1% |  -86.704 |     -609.2 |   -83833.3 |   1887
    [WARNING RSZ-0062] Unable to repair all setup violations.

The keep-outs for hold buffers beside the register files were placement blockages with a maximum density of 50%. The detailed placer treats them as hard, and the end caps of the rows beside each macro failed its row check:

::

    [WARNING DPL-0004] Placed in rows check failed (458).
    [ERROR DPL-0033] detailed placement checks failed.

Fix
---

``scan_en`` changes only between shift cycles, 10 ns apart. In the flow's own mode the SDC now gives paths from it ten cycles for setup and keeps hold in the first, with a comment that says so. Sign-off's modes hold ``scan_en`` by case analysis and never see that exception. The keep-outs became soft blockages, which global placement respects and the legalizer may fill with later buffers.

========================  ==============  ==========================
Figure                    hp-1            hp-3 (same flow otherwise)
========================  ==============  ==========================
Setup WNS, slow corner    -86.7 ps        +5.5 ps
Setup TNS, slow corner    -83,833 ps      0
Violating endpoints       1,887           0
check_placement           458 failures    clean
========================  ==============  ==========================

The run was made on an early RTL (3,536 flops) in a scratch folder and is not kept.
