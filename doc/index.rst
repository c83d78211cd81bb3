Quabbin-RTR documents
=====================

Quabbin-RTR is a five-port interposer router with per-hop link retry, built on ASAP7 for 1.0625 GHz. The plan is the specification together with its floorplan and clocking.

.. toctree::
   :maxdepth: 1

   spec
   interface
   plan_partition
   plan_top
   models
   integration
   design_review
   release
