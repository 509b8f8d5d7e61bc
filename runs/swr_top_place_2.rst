swr_top place 2: regions on an L-shaped die
===========================================

With the arbiter regions as groups, global placement of the top stopped with a divergence, and on a second try at
initialisation:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...
   [INFO GPL-0014] Region name: spine_group0.
   [INFO GPL-0017] Fixed instances area:        69155.856 um^2
   [INFO GPL-0019] Utilization:                   255.156 %
   [ERROR GPL-0301] Utilization 255.156 % exceeds 100%.

Cause
-----

Two faults of the placer. First, placement regions diverge when both the die and the core are L-shaped. A small
design (gcd, 278 cells) with one region showed it alone: GPL-0305 with an L die and an L core, in every form of the
L core tried, and a clean placement with the same region when either the die or the core was a rectangle. Second,
the placer counts every gap between rows against every region. The 605 channel rows removed in the floorplan each
left a dummy instance of 30 x 3.78 um, and their 69,156 um2 fell on each region's 94,802 um2.

Fix
---

The die stays the L, and the core is the left arm, so the foot has no rows. The grid reaches the foot with straps
that may leave the core (`-allow_out_of_core -extend_to_boundary`). The channel rows stay through global placement
and are removed after it by `flow/swr_top/channels.tcl`, before legalisation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 2
     - After the fix
   * - Dummy instances in each region
     - 605
     - 0
   * - Region utilisation at initialisation
     - 255%
     - 70%
