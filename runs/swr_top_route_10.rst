swr_top route 10: buffer and inverter trees that cross the spine once
=====================================================================

This run built the top with `flow/swr_top/split_crossings.tcl` in the flow, on the views of the placed partition
of commit 7007d8d, as run `swr_top_route_9` did, so that the two compare. The split runs after the placement's
repair, before legalisation (`pre_detail_place.tcl`), and after the clock tree, before its repair (`cts.tcl`).

Attempts
--------

1. The first build stopped after the tree: `dbNet_create` returned no net for a copy's net, whose name the
   placement's split had already used (`ODB-0440`, connect to a null net). Copies are now numbered on from the
   names the database holds.
2. The second build split after the tree's repair. The copies left 324 endpoints failing by up to 0.66 ns, and
   the repair that only sizes cells did not recover them (-0.651 ns after 800 iterations). It was stopped, and
   the split moved before the repair.
3. The third build also split after global routing, inside an incremental global route, and stopped in the
   repair that followed with `[ERROR EST-0104] inconsistent parasitics state`, with and without routing the split
   nets before the repair. The split after global routing is left out: it took the crossing nets only from 1,240
   to 1,195.
4. The fourth build is the one reported below.

Figures
-------

.. code-block:: text

   split after placement      1,396 cells copied, nets across the middle 1,842 before, 1,180 after
   split after the tree          61 cells copied, nets across the middle 1,279 before, 1,208 after

`make top_crossings` on the repaired global routes, against the same report for run `swr_top_route_9`:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Nets across, run 9
     - Nets across, run 10
   * - Metal3
     - 1,242
     - 1,072 (86.3%)
     - 727 (58.5%)
   * - Metal5
     - 1,242
     - 1,044 (84.1%)
     - 758 (61.0%)
   * - TopMetal2
     - 130
     - 57
     - 10

Slack at slow in func after the tree's repair: -0.307 ns (run 9: -0.328 ns), after `grt_repair.tcl` -0.302 ns
(run 9: -0.334 ns), both at the partition's `tx_ready` ports as timed by the placed partition's views. Global
routing: no overflow, Metal3 37.3% and Metal5 23.7% of all tracks used.

Detailed route
--------------

`make build/swr_top/stamps/route.done TOP_ROUTE_LAST_PASS=2 TOP_ROUTE_CORES=7`: three passes in 66 minutes on
seven threads, then fill.

.. code-block:: text

   pass 0   41,933 violations   26 min   (run swr_top_route_9: 54,793; build B of run swr_top_route_8: 56,484)
            shorts: Metal2 7,303, Metal3 10,824, Metal5 5,552, TopMetal1 1,678
   pass 1   22,666 violations   21 min   (build B: 34,189)
   pass 2   22,785 violations   18 min   (build B: 33,416)

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1 To..a2 To..l2
   Metal Spacing     4005    181    383      0    262     86      0     85
   Short             8164   4868   1619      1   2007   1045     16     52

The Metal5 shorts fell from 12,782 to 2,007 and the Metal3 shorts from 13,294 to 4,868 against run
`swr_top_route_9`. The router still stops falling after its second pass. `flow/swr_top/drc_map.py` on its report
(15,030 entries, `make top_drc_map`):

.. code-block:: text

   violations 15030
   area spine: 14642
   area partitions and edge strips: 388
   layer Metal2: 9046
   layer Metal3: 2783
   layer Metal5: 1372
   layer Metal4: 1360
   spine Short on Metal2: 5041
   spine Metal Spacing on Metal2: 4005
   spine column    0-2    um from a TopMetal1 strap pair: 3435

Of the entries in the spine, 23% lie within 2 um of a pair of TopMetal1 straps, which with the pair's own 9.4 um
covers 18% of the spine's length, so the via stacks add little now. 3,264 (22%) lie 100 to 125 um from a
partition's edge, just inside the arbiter bands, which end 128.5 um from it; the rest spread over the spine. Each
of the 4,005 Metal2 spacing entries names one net and covers about 0.2 x 0.18 um, a spacing of a net to itself
between the pads of its own vias. The nets named are mostly the planes' and arbiters' (5,562 and 2,000 of the
Metal2 entries).

Decision
--------

`split_crossings.tcl` stays in the flow (commit c7c80db). What remains is Metal2: the router's own pads in the
spine's dense logic, and the inner edges of the arbiter bands. Not tried in this run: a lower placement density
at the bands' inner edges, Metal2's via pads (the router's via choice), and more passes than three.
