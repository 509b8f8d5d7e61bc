swr_top place 3: routability mode in the spine
==============================================

With the regions initialised, routability-driven global placement inflated the arbiter regions until it diverged:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 1399.9901
   [INFO GPL-0042] Number of overflowed tiles: 63625 (34.08%)
   [INFO GPL-0063] New Target Density:             0.8556
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.281044, HPWL increase: 32.6045%.
   [ERROR GPL-0307] RePlAce divergence detected

Cause
-----

The router's estimate, at a layer adjustment of 0.3 on Metal2 to Metal5, overflows in the spine, where every
request bus, character bus and lock runs the spine's full length to the 16 arbiters and two planes. Each
routability iteration inflated the cells and raised the regions' target density, from 0.72 to 0.86, until the
placer diverged.

Fix
---

`GPL_ROUTABILITY_DRIVEN = 0` for the top, and the regions are sized at 55% instead of 60%. Global placement then
converged at an overflow of 0.099. The congestion itself stays open: it is judged at global routing, which has not
been run.
