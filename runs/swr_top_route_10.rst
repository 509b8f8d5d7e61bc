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
