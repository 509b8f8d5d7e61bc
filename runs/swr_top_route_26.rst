swr_top route 26: the top laid out on the partition with the block diodes
=========================================================================

This run is `make top_route_antenna TOP_VIEWS=build/swr_top_views_eco12 TOP_ROUTE_CORES=14` in an empty top build
folder, to be followed by `make top_final` with the same settings, on the RTL of 5dd0ca9. Against run `swr_top_route_25` it
changes:

- the partition: its placement, clock tree, routing and repair stages read the abstract and Liberty views of run
  `swr_port_group_eco_12` (copied to `build/swr_top_views_eco12` before that partition's last round ran again),
  and its GDS merge and sign-off read those of run `swr_port_group_eco_13`, the signed-off partition. The two runs
  share the partition's first three rounds; eco 13's abstract differs from eco 12's only in the left edge of its
  obstructions on six layers (x from 2.255 um instead of 1.295 um), so the top kept clear of a little more of the
  partition than it covers, and its pins are the same. Their Liberty views differ in the timing of the paths that
  the partition's last round changed.
- `flow/swr_top/eco.tcl`: after the new global route of the repair on the routed extraction, `repair_antennas`
  (diodes only, a margin of 30%) puts antenna diodes in before the final route. The wires of the first route are
  still in the database there, so it judged each net by them (GRT-0121).

The flow's stages ran on six threads and its detailed routes on fourteen, from 08:48 by the machine's clock, beside
the partition's last round (eight threads), its sign-off (three jobs), its strict antenna check and simulations.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Slow setup after the tree's repair
     - -0.569 ns
     - -0.624 ns
   * - Slow setup at the end of the global route stage
     - -0.181 ns
     - +0.024 ns
   * - Slow setup and fast hold after `grt_repair.tcl`
     - -0.202 ns, +0.083 ns
     - -0.083 ns, +0.069 ns
   * - Antenna repair of the global route stage
     - (log not kept)
     - 425 nets, 1,057 diodes in its first iteration, 1,139 in its four (beside the 1,440 at the partitions' edges)
   * - Global route overflow
     - none
     - none

`split_crossings.tcl` copied 2,861 cells in 12 passes (nets across the spine's middle 2,085 before, 1,118 after).

First detailed route
--------------------

.. code-block:: text

   pass         0        1
   violations   28,745   11,010       (run 25: 27,720 and 10,750)

37 minutes on fourteen threads, beside the partition's last round on eight (run 25: 19.4 minutes).

Repair on the routed extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Slow setup on the extraction of the first route
     - -0.484 ns (TNS -4.004 ns)
     - -0.373 ns
   * - repair_design: buffers
     - 466 in 410 nets, 6 cells resized
     - 485 in 410 nets, 11 cells resized
   * - Slow setup and fast hold in the repair's own view
     - +0.169 ns, +0.051 ns
     - -0.022 ns (3 endpoints, worst `u_registers/bridge_rdata[1]`; "unable to repair all setup violations"), +0.055 ns
   * - Cells new, resized or moved
     - 519
     - 530
   * - Antenna diodes before the final route (new)
     - none
     - 271 nets over the ratio less 30% on the first route's wires; 508 diodes, then 6 for 3 nets, then none: 514

Final route
-----------

From 10:26 by the machine's clock, on fourteen threads, beside the partition's sign-off (three jobs) until 11:53:

.. code-block:: text

   pass         0        1        2        3       4       5     6     7     8     9
   run 26       36,209   14,360   13,130   2,596   1,200   958   859   835   759
   run 25       34,356   12,704   11,767   2,150   700     475   346   259   170   125
   minutes      38.8     26.0     26.1    29.1    23.4    20.9  13.8  about 11 each

After the sixth pass (958 violations, `5_route_drc.rpt-5.rpt`), 956 lie in the spine (`drc_map.py`): 560 on Metal2,
178 on Metal3, 101 on Metal5, 90 on Metal4, 24 on TopMetal2 and 4 on TopMetal1; 403 are Metal2 shorts. 782 of them
lie in the 150 x 100 um of plane 0 at x 1,000 to 1,150 and y 1,900 to 2,000 um, the cluster of run 25's open
routing problem, whose cells cover 11,189 um2 of that box's 15,000 (75%, fill and taps aside) after the first route.
The new antenna repair before the final route added 8 of its 514 diodes and 10 cells there (3,096 diodes in the
whole top after it, 2,582 before), so the box was crowded before it. From the fourth pass on, this route falls
half as fast as run 25's, and its passes keep two to three of the fourteen threads busy (pass 4: 56 minutes of
processor time in 23 minutes), since the work left lies in that one cluster.


State at this record
--------------------

The final route was stopped at 14:33 by the machine's clock, 90% through its tenth and last pass (682 violations
counted there), so that the build folder holds no run in flight; it keeps the repaired database (`eco.done`), from
which `make top_final TOP_VIEWS=build/swr_top_views_eco12 TOP_ROUTE_CORES=14` routes again. The top has no GDS of
this run, no sign-off and no strict antenna check.
