swr_top route 23: 65% of Metal2 held back, in `make -k signoff` from an empty build folder
===========================================================================================

This run is the top's part of `make -k signoff TOP_ROUTE_CORES=14` in an empty build folder, on the views of the
partition's run `swr_port_group_eco_10` (which equal run eco 9's figures). Against run `swr_top_route_22` two things
changed (commit 0721efb, from runs/swr_top_trial_metal2.rst):

- every global route of the top holds back 65% of Metal2 instead of 50% (`flow/swr_top/grt_layers.tcl`);
- `grt_repair.tcl` routes every net globally again in its own session before its incremental route.

`eco.tcl` also names the cells that legalisation moves furthest (a074781). The make was started at a074781's
flow, stopped once after the tree and started again at 0721efb, so the global route and every later stage ran on
0721efb's inputs; it was stopped and started again once more after the repair on the routed extraction, with
`TOP_ROUTE_LAST_PASS=5` on the command line, the same bound as runs 21 and 22.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Long wires at placement
     - 881
     - 881
   * - Slow setup after the tree's repair
     - -0.727 ns
     - -1.017 ns (TNS -80.5 ns)
   * - Global route wire length, overflow
     - 5.97 m, none
     - 6.12 m, none
   * - Antenna diodes at global route
     - 991, 81, 19, 1 and 1
     - 1,144, 165, 18, 10 and 3
   * - Slow setup at the end of the global route stage
     -
     - -11.545 ns (TNS -292 ns); slew up to 17.96 ns at `g_plane[0].u_plane/wire2879/A`
   * - Slow setup and fast hold after `grt_repair.tcl`
     - -0.050 ns (TNS -0.215 ns), +0.079 ns
     - -1.177 ns (TNS -2.296 ns), +0.078 ns

The global route stage's own repair (`post_global_route.tcl`) reached +0.023 ns in its view, and its last
legalisation and incremental route of the changed nets then left slews of 7 to 18 ns on a few nets of plane 0,
and -11.5 ns. `grt_repair.tcl`, which now routes every net again first (6.27 m, no overflow), took that back to
-1.177 ns on few endpoints (TNS -2.3 ns), with 8 pins still over the slew limit (worst 4.80 ns at
`g_plane[0].u_plane/_07951_/B`). Which nets the incremental route of the global route stage detoured was not
traced in this run.

First detailed route
--------------------

.. code-block:: text

   pass         0        1
   violations   28,491   9,576        (run 22: 34,188 and 17,739)
   minutes      9.1      6.8          (run 22: 32.9 and 18.8; fourteen threads in both)

After pass 1 Metal2 holds 2,145 spacing and 2,236 short violations (4,381; run 22: 11,618), Metal3 1,573 shorts,
Metal4 1,280 and Metal5 1,625.

Repair on the routed extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Slow setup on the extraction of the first route
     - -0.702 ns (TNS -8.916 ns)
     - -1.699 ns (TNS -16.585 ns)
   * - repair_design: long wires, buffers
     - 342, 520 in 431 nets
     - 330, 541 in 449 nets
   * - Slow setup and fast hold in the repair's own view
     - +0.081 ns, +0.050 ns
     - -0.200 ns (TNS -0.248 ns, 5 endpoints), +0.051 ns
   * - Cells new, resized or moved
     - 618
     - 637

The setup repair stops at `g_plane[1].u_plane/path_stop[6]`, the endpoint of run 22's worst path at sign-off
(from `u_group3/out_stop[2]`).

The cells that legalisation moved about 700 um are now named. The ten furthest, 630 to 701 um, are buffers that
repair_design inserted (`sg13g2_buf_8`, `u_registers/wire9683` to `wire9700`) on the register slave's nets between
the die's upper and lower edges and the spine. On the five that were traced, the net ran from a buffer within
15 um of the die's edge (y = 11 or 3,250 um) to one at the spine's edge (y = 1,281 to 1,292 or 1,969 to 1,976 um);
repair_design, bounded at 900 um, put a buffer on the straight line between them, over a partition, where no row
is, and legalisation moved it back beside the spine's edge. Those nets keep their long wire. Their paths' slack
was not traced.

Final route
-----------

`TOP_ROUTE_LAST_PASS=5`, fourteen threads, from 15:03 by the machine's clock.

.. code-block:: text

   pass         0        1        2        3        4        5
   violations   37,672   12,394   11,967   2,868    1,506    1,225
   minutes      15.6     10.3     9.4      13.3     9.8      8.6
   run 22       41,250   18,315   17,226   5,868    4,090    3,556

After pass 5:

.. code-block:: text

   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing      222     22      0     40     27      1     13
   Short              391    187      1    127    162      0     32

The route took 1 h 07 min (run 22: 2 h 58 min, run 21: 4 h 38 min, each on fourteen threads), and fill, the final
report and the GDS ended at 16:15. 1,225 violations are left after six passes, a third of run 22's 3,556; Metal2
still holds half of them (613).
