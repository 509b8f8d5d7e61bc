swr_top via columns: narrower via stacks under the TopMetal1 straps
=====================================================================

Run 20's router markers were 2.4 times as dense under the spine's TopMetal1 strap pairs as away from them
(runs/swr_top_route_21.rst). Each strap reaches the Metal1 rails through a stack of Via1 to Via4 arrays of one row
and five columns (1.93 um wide on Metal2 to Metal4) and a TopVia1 array of two columns. The stacks stand at every
rail of their net, every 7.56 um, so on the vertical layers Metal2 and Metal4 about five tracks under each strap
are blocked across the whole spine, and the cells under a strap lose their Metal2 escapes.

This study changes only those arrays, on run 21's repaired database (`eco/5_1_grt.odb`, the input of its final
route), and routes two passes with the settings of the final route. `flow/swr_top/studies/via_columns.py` replaces
every Via1 to Via4 array of the supply nets by a copy with fewer columns at the same origin, which is what
`add_pdn_connect -max_columns` gives (pdngen names its arrays the same). Placement, global routes and the rest of
the grid are unchanged.

.. code-block:: text

   VIA_COLUMNS=2 STUDY_SOURCE=.../eco/5_1_grt.odb STUDY_TARGET=.../via2/5_1_grt.odb \
     openroad -python -no_init -exit -threads 1 flow/swr_top/studies/via_columns.py
   Narrowed 4 vias to 2 columns: via1_2_2200_440_1_5_410_410, via2_3_2200_440_1_5_410_410, ...
   Replaced 21968 placed vias

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=via2 NUM_CORES=6 DETAILED_ROUTE_END_ITERATION=1 \
     SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Five columns (run 21's final route, 14 threads)
     - Two columns (6 threads)
   * - Violations after pass 0
     - 60,516
     - 57,627
   * - Violations after pass 1
     - 32,227
     - 28,983
   * - Metal2 shorts and spacing after pass 1
     - 11,561 and 5,222
     - 10,545 and 4,783
   * - Metal3 shorts
     - 6,739
     - 6,416
   * - Metal4 shorts and spacing
     - 2,944 and 669
     - 2,209 and 450
   * - Metal5 shorts and spacing
     - 4,009 and 541
     - 3,685 and 434
   * - Static drop of the top, VSS and VDD (placement loads, default activity)
     - 0.513%, 0.413%
     - 0.541%, 0.419%

Every layer gains, Metal4 most, and the count after two passes falls by 10%. The router's report after pass 1
holds 16,007 markers, 15,862 of them in the spine; 3,230 lie inside a strap pair (12.6% of the spine's width), so
markers there are 1.8 times as dense as elsewhere, against 2.4 times in run 20's final report. The drop figures
come from `scripts/check_ir.py` on each database with placement loads and the default activity, so they are
estimates that only compare the two grids. A single column read 0.588% (VSS); its route was stopped in its first
pass to leave the processors to run 21's final route, so it was not judged.

The thread counts differ (6 against 14), and the router's result depends on its thread count, so part of the gain
may be noise; the gain is the same in sign on every layer. The current density of the narrower stacks was not
checked here: the sign-off `ir` check judges the grid of a build.

Decision
--------

`flow/swr_top/pdn.tcl` connects Metal1 to TopMetal1 with at most two columns. The change takes effect at the
top's next floorplan, so the build of run 21 keeps five.

Where the markers gather
------------------------

By distance from the nearer partition edge, the markers after pass 1 peak at 115 to 125 um (804 and 1,193 in
5 um bands, against 300 to 500 elsewhere in the arbiter bands and 120 to 350 in the spine's middle), just inside
the arbiter bands' inner edge at 128 um. `flow/swr_top/report_density.tcl` on the same database shows the placer
packing the bands' cells against that edge:

.. code-block:: text

   band_um half utilization pins_per_100um2
       100    L        0.45             23.3
       110    L        0.59             28.5
       120    L        0.39             16.3
       130    L        0.32              8.0

A band edge that the placer does not pile cells against is the next change to study, at placement.
