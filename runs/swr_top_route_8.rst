swr_top route 8: where the detailed router failed, and the spine's bands spread
===============================================================================

This record covers a diagnosis of run `swr_top_route_7` and three builds of the top on the same partition views
(those of run `swr_port_group_eco_5`), each from synthesis with `make top_cts`. The first two stopped after the
tree; the third went through global routing and three passes of the detailed router, and the machine stopped it
in its fourth pass. The builds ran on the scripts of 422e9dc with the two settings below changed.

Where the violations of run swr_top_route_7 lay
-----------------------------------------------

`flow/swr_top/drc_map.py` read the router's report of run `swr_top_route_7` (20,197 markers after its second
pass) and sorted each marker by the band of the spine it lies in. 19,990 lay in the spine, and most of them 20 to
75 um from a partition's edge, in the bands that the arbiter regions of `regions.tcl` hold, not in the spine's
middle, where the request and character buses cross. 12,504 were on Metal2, and most of the nets named were
those of `g_plane` and `g_arbiter` cells. `flow/swr_top/report_density.tcl` on the database after the tree then
gave the cell utilization and pin density of each band:

.. code-block:: text

   arbiter and plane bands     utilization 60-84%   35-44 pins per 100 um2
   spine middle                utilization  7-40%

The arbiter regions, sized by `SPINE_REGION_DENSITY` = 0.55, were 76 um high, and the placer packed them close to
`PLACE_DENSITY` = 0.72 with its padding. The Metal2 and Metal3 shorts came from pin access in these bands. The
spine as a whole is about 26% full (347,779 um2 of cells), so there is room to spread them.

Three builds
------------

Each changed the two densities in `flow/swr_top/config.mk` and ran synthesis to the tree, about ten minutes.

.. list-table::
   :header-rows: 1

   * - Build
     - SPINE_REGION_DENSITY, PLACE_DENSITY
     - Peak band utilization
     - Pins per 100 um2
     - Slow slack after the tree
   * - A
     - 0.40, 0.55
     - 61%
     - about 29
     - +0.001 ns
   * - B
     - 0.32, 0.45
     - 50%
     - at most 25
     - +0.003 ns, hold met

At 0.32 the bands are 128 um high (group 0 and 1 from 1274.96 to 1403.48 up, group 2 from 1668.08 to 1796.60 and
group 3 from 1664.30 to 1796.60) and hold 5,490, 5,471, 5,468 and 5,508 cells. Build B was taken further:

- Global routing took 5 minutes 46 seconds instead of 31 minutes, with no overflow; Metal2 41%, Metal3 39%,
  Metal4 33%, Metal5 27% and TopMetal2 2.4% of tracks used.
- 560 partition outputs were buffered and 1,440 diodes set at the partitions' edges; the antenna repair added
  1,195 diodes and 389 jumpers.
- After the flow's repair and `grt_repair.tcl`: +0.202 ns at slow in func, hold +0.079 ns at fast.
- Detailed routing on fourteen threads, without a bound:

.. code-block:: text

   pass 0   56,484 violations   11 min 24 s   (run swr_top_route_7: 183,582 in 34 min)
            shorts: Metal2 8,304, Metal3 12,873, Metal5 13,267, TopMetal1 2,034
   pass 1   34,189 violations    8 min 30 s
            shorts: Metal2 10,112, Metal3 6,795, Metal5 6,233, TopMetal1 1,387
   pass 2   33,416 violations

The machine stopped in the fourth pass, before the router wrote its report, so where the remaining violations lie
is not known. The drop from 183,582 to 56,484 in the first pass shows that the bands' density was the main cause;
that the second and third passes barely fall shows that it was not the only one.

Decision
--------

`SPINE_REGION_DENSITY` = 0.32 and `PLACE_DENSITY` = 0.45 (commit 7007d8d). The router is bounded by
`TOP_ROUTE_LAST_PASS`, now 9, so that a whole build ends in one session; its antenna rounds run only without a
bound. The candidates for the violations that remain, still to be mapped with `make top_drc_map`: pin access at
the partitions' edges, signals on TopMetal1 beside the straps, and Metal5 along the spine.
