swr_top trial: the final route carried on past its bound
========================================================

Run `swr_top_route_25`'s final route stopped, as the flow bounds it, after its pass numbered 9 with 125 violations.
This trial asked whether the detailed router, given that routed database with its wires and guides, would clear
them if it ran on without a bound, so that the antenna rounds could follow. It ran
`flow/swr_top/studies/route_end.tcl` in a flow variant of its own (`eco_end`) on a copy of the bounded route's
`5_2_route.odb`, on fourteen threads, from 08:24 by the machine's clock.

.. code-block:: text

   pass         0     1     2     3     4     5     6     7
   violations   239   239   239   127   123   117   117   117
   minutes      1.7   1.7   0.4   3.8   1.4   3.5   3.2   4.0

The router re-checks the whole design in its first pass and counts 239, falls back to the bounded route's level by
its fourth and then stands at 117. From the fourth pass on it used one to two of its fourteen threads. The trial was
stopped after pass 7; it is not part of the flow.

What stays
----------

The report of pass 5 (`5_route_end_drc.rpt-5.rpt`) holds 117 violations at about twenty places:

- 26 on TopMetal1 along the left edge of partition 0, all on one net, `u_registers/net8633`, from a buffer below
  the partition (352.8, 11.3 um) to one in the spine (517.4, 1296.5 um). Its global route runs up the die's first
  column of global-route cells (x 0 to 7.2 um) on TopMetal1 for 1,280 um. The partition's abstract obstructs
  TopMetal1 from x = 1.295 um on, so the global router saw a track in that column in spite of
  `grt_partitions.tcl`, and the detailed router, which cannot fit a 1.64 um wire there, ran it over the partition's
  supply pins at x = 19.5, 42.3 and 65.1 um. The same shorts are in the bounded route's final report.
- 62 on Metal2 and Metal3 at 1,050 to 1,100 um by 1,940 to 1,960 um, among plane 0's nets, 35 um below partition 2.
  In the window 1,040 to 1,105 by 1,935 to 1,970 um the cells cover 90% of the area (240 cells, 108 of them
  sg13g2_nor2_1) with 0.29 signal pins a square micron; a window of the same size at 1,300 by 1,600 um in the
  spine holds 61% and 0.13 (counted on the bounded route's database by an OpenROAD session).
- 26 on Metal2 between plane 0's nets and the spine's clock nets `clknet_0_clk_spine0_5`, `clk_spine2_5` and
  `clk_spine3_2` at three places.

Neither more passes nor the bound decide these: the first needs a global route that keeps the net off the
partition's edge column, the second a lower cell density there at placement, the third a change to the cells or
wires around the clock buffers.
