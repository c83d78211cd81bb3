Virtual channel count (vcs-2, vcs-4, vcs-6)
===========================================

The VC count sizes the design most, so both levels were synthesized at ``NUM_VCS`` = 2, 4 and 6 with the same flow scripts (``make synth-hop_port_ns synth-router_top``). Only the constant in ``rtl/common/router_pkg.sv`` differed. The top was synthesized with the four partitions as black boxes. The runs at 2 and 6 were made in scratch copies of the checkout and are not kept.

=========  ===============  ==============  ====================  ===================
NUM_VCS    hop_port cells   top cells       whole router cells    hop_port area um2
=========  ===============  ==============  ====================  ===================
2          10,517           26,891          68,959                2,596
4          14,592           33,894          92,262                3,159
6          18,444           43,556          117,332               3,682
=========  ===============  ==============  ====================  ===================

The partitions come out below the estimate of 22,000 and the top above its 16,000 at every count. The top is dominated by the allocator's record of the tail bit and route of every buffered flit (128 records for each input port, whatever the VC count), which the estimate did not foresee. The whole router at 4 VCs, 92,000 cells before scan, clock tree and timing repair, lands nearest the planned 104,000 placed cells once those add their usual 10 to 15%. At 6 VCs the top nears the 48,000 that synthesis may reach against the locked setting, and the allocator, which already needs LVT cells on its worst paths at 4, grows by half.

``NUM_VCS`` stays at 4. The single-VC rate at that count is 861 flits per 1000 cycles, as the specification derives.
