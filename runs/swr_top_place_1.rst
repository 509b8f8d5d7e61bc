swr_top place 1: first placement on the L
=========================================

The first placement of the top used an L-shaped die and an L-shaped core with rows everywhere, hard placement
blockages over the foot and the channels, a placement density of 0.60 and routability-driven global placement with
global-route layer adjustments of 0.65 on Metal2 and 0.5 on Metal3. The partition was a provisional LEF of
1140 x 1140 um with a Liberty view whose arcs were fixed numbers. The arbiter regions were attached to the cells with
`dbRegion::addInst`, which the global placer ignores.

Global placement did not converge, and legalisation failed:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 63682 (38.91%)
   [WARNING GPL-0999] Revert to iter:  973 overflow: 0.249 HPWL: 2795146145
   [INFO DPL-0034] Detailed placement failed on the following 716 instances:
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

The top's cells with the placer's padding filled 61% of the white space, above the target density of 0.60, so
the placer could not spread them. It counted the rows of the foot as free space despite the blockage and put
968 cells there, and left 567 cells over the partitions. The heavy layer adjustments, which the placer reads too,
made the routability loop inflate cells and revert.

Fix
---

The rows of the foot and the channels were removed, the density rose to 0.72, the floorplan-stage layer
adjustment fell to 0.3, and the regions became `dbGroup` objects of `dbRegion` boxes. Place 2 then moved the removal
of the channel rows after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 1
     - After the fix (place 4)
   * - Final overflow of global placement
     - 0.249 (reverted)
     - 0.099
   * - Cells in the foot
     - 968
     - 0
   * - Detailed placement
     - DPL-0036, 716 cells
     - legal

Setup repair reached -0.731 ns before the failure, against the provisional views. That figure was not used.
