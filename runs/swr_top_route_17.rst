swr_top route 17: signal routes on TopMetal1 and TopMetal2
===========================================================

A global-route experiment on the clock-tree database of run `swr_top_route_16` (the same placement and tree), in
a work folder of its own, with two changes to the run-time copies of `flow/swr_top/global_route.tcl` and
`flow/swr_top/set_rc.tcl`:

- signal nets may use Metal2 to TopMetal2 (`set_routing_layers -signal Metal2-TopMetal2`), with an adjustment of
  0.5 on TopMetal1, whose tracks (2.28 um) lie closer than its width and spacing (1.64 um each), and none on
  TopMetal2;
- the estimate's TopMetal1 and TopMetal2 values from the technology LEF (sheet resistance over width: 0.0128 and
  0.0073 ohm per um; area and edge capacitance: 0.111 and 0.090 fF per um), with the flow's capacitance scale.

The flow's own global-route stage ran with it on two threads (`do-5_1_grt`: repair_design, setup and hold repair,
antenna repair and `post_global_route.tcl`), beside run 16's router and the partition's flow.

Why
---

The platform's Metal2 to Metal5 have about 2 ohm per um, so a wire of 1,400 um takes about 1.5 ns at slow, and
the detailed router's shorts in run 16 lie mostly on Metal3 and Metal5, where the spine's buses run. TopMetal1 and
TopMetal2 have 40 to 90 times less resistance per um, and signals did not use them.

Figures
-------

At the end of the flow's global-route stage (before `grt_repair.tcl`), global-route estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (Metal2 to Metal5)
     - Run 17 (Metal2 to TopMetal2)
   * - Slow corner, setup
     - -0.116 ns
     - +0.041 ns
   * - Fast corner, hold
     - +0.036 ns
     - +0.000 ns
   * - Wire length
     - 5,300,719 um
     - 5,443,459 um
   * - Metal2, Metal3, Metal4, Metal5 demand
     - 102,106, 222,248, 133,344, 154,329
     - 100,144, 218,712, 134,979, 166,225
   * - TopMetal1, TopMetal2 demand (usage)
     - 5,680 (2.1%), 2,299 (0.6%)
     - 6,233 (16.0%), 12,020 (21.9%)
   * - Overflow
     - 0
     - 0
   * - Cells
     - 43,740 (after `grt_repair.tcl`)
     - 43,661

The global router counts far fewer TopMetal resources once signals may use them (38,975 and 54,833 against
275,342 and 372,480), and moved little demand off the lower layers: Metal2 and Metal3 lose 2% and Metal5 gains 8%.
The setup gain comes from the nets that it did put on the top metals.

Detailed route
--------------

`do-5_2_route` on its global route, seven threads, bound at pass 2, beside the partition's flow on eight:

.. code-block:: text

   pass 0   48,170 violations   26 min   (run 16: 50,916 in 36 min)

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   Metal Spacing     4700    381    509   1093       176        65
   Short             7928  12250   1561  10789        88       176

The first pass leaves 5% fewer violations, most of the gain on TopMetal1 (264 against 772 shorts, spacing and
minimum-width markers) and Metal4; Metal3 and Metal5 keep their shorts (23,039 against 23,104). The run was
stopped in its second pass, so that the partition's last repair rounds had the machine's memory bandwidth.

Decision
--------

Not taken into the flow yet: the shorts of the spine's horizontal layers stay, and one pass is too little to
judge the router's fall. The setup gain at global route (0.16 ns) is worth a full trial on the final partition
views, with TopMetal1's tracks at its own pitch (3.28 um) instead of 2.28 um.
