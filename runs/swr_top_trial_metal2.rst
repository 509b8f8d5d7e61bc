swr_top trial Metal2: the top's global routes hold back 65% of Metal2
======================================================================

Run `swr_top_route_22` left half of its router violations on Metal2, and 36% of its first route's markers lay 20 to
60 um from the partitions' edges, among the arbiter bands' cells and the partition pins' buffers and diodes. Its
global routes held back 50% of Metal2. The partition's global route holds back 65% of Metal2, 50% of Metal3 and
15% above, and its router ends with no violation. This trial asked one question, judged at the first detailed
route: does the top's router leave fewer Metal2 violations when the global route keeps 65% of Metal2 free?

Set-up
------

A work tree of commit 89a0daa with one change: `global_route.tcl` (and the repair's `eco.tcl`, not reached here)
hold back 65% of Metal2 instead of 50%; Metal3, Metal4 and Metal5 keep 20%, 20% and 15%. The partition's views
came from the partition's database after its clock tree (`flow/swr_top/partition_views.tcl` with
`PARTITION_TREE_BUILT=1`, one corner a session), since the routed partition was still being built. Its abstract
differs from the routed one only in the extent of its obstructions, and its clock latency is that of the tree
before routing, so this trial's timing is not compared with run 22's. `make top_route` from synthesis, the flow's
stages on six threads and the detailed route on eight (`TOP_ROUTE_CORES=8`), beside the partition's flow on ten.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (50% of Metal2 held back)
     - Trial (65%)
   * - Global route: overflow, wire length
     - none, 5.97 m
     - none, 6.22 m
   * - Global route: Metal2 demand
     -
     - 97,858 of 216,340 tracks (45.2%)
   * - Antenna diodes at global route
     - 991, 81, 19, 1 and 1 in five rounds
     - 1,079, 138, 23, 5 and 1
   * - First route, after pass 0 and pass 1
     - 34,188 and 17,739
     - 31,983 and 10,255
   * - First route, Metal2 after pass 1 (spacing and shorts)
     - 3,993 and 7,625 (11,618)
     - 2,133 and 2,409 (4,542)
   * - First route, Metal3 / Metal4 / Metal5 shorts after pass 1
     - 2,628 / 1,249 / 1,452
     - 1,582 / 1,381 / 1,819
   * - Markers 20 to 60 um from a partition edge (`drc_map.py`)
     - 5,329 of 14,728 (36%)
     - 2,366 of 10,255 (23%)
   * - First route time
     - 32.9 + 18.8 min on 13 to 14 threads
     - 15.2 + 10.2 min on 8 threads

Metal2 violations fall by 61% and all violations after pass 1 by 42%. Metal4 and Metal5 shorts rise by 11% and
25%, since the vertical demand that Metal2 no longer takes goes to Metal4, and the horizontal to Metal3 and
Metal5.

The repair after global routing failed
--------------------------------------

`grt_repair.tcl` stopped in its first setup repair:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (81, 267) usage=65535 limit=3500

Its incremental global route started on the routes read from the database, in a session of its own, and the usage
of an edge went below zero on a rip-up. Setting the same layers and shares in that session as in the global route
(`grt_layers.tcl`) gave the same error at the same edge. The same incremental route, in the global route stage's
own session (`post_global_route.tcl`), had run through. With `grt_repair.tcl` first routing every net globally
again in its own session (`global_route -congestion_iterations 100`, 6.27 m, no overflow), its incremental route ran
through: slow setup went from -0.481 ns to -0.070 ns (TNS -0.085 ns) in its own view, fast hold from +0.011 ns to
-0.019 ns. The first route above ran on the global route stage's database, with `grt_repair.tcl` left out, so its
counts hold only for routability.

Decision
--------

Commit 0721efb takes the 65% for Metal2 into every global route of the top, in one file that `global_route.tcl`,
`grt_repair.tcl` and `eco.tcl` source (`flow/swr_top/grt_layers.tcl`), and makes `grt_repair.tcl` route every net
again before its incremental route. Run `swr_top_route_23` is the first to run both from the routed partition's
views.
