swr_top route 13: global routes kept off TopMetal1 over the partitions
======================================================================

This run started from the clock-tree database of run `swr_top_route_11` (copied with its stage stamps) and ran
global routing, `grt_repair.tcl` and the detailed router's first pass with `flow/swr_top/grt_partitions.tcl` in the
flow, which sets a region adjustment of 1.0 on TopMetal1 over each partition.

Why
---

After ten passes of run 11, 686 of the router's 1,097 violations were TopMetal1 shorts over the partitions, on 13
`link_running` nets whose guides crossed the partitions on that layer. The global router had reduced TopMetal1 by
0.00% for the partitions' obstruction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - TopMetal1 resources after derating
     - 653,650 (0.00%)
     - 274,726 (57.97% reduction)
   * - Global-route overflow
     - 0
     - 0
   * - Nets with a TopMetal1 guide over a partition
     - 15 (24 guides)
     - 3 (8 guides)
   * - Slow corner after `grt_repair.tcl`, global-route estimate
     - +0.227 ns
     - +0.201 ns
   * - Hold at fast
     - +0.090 ns
     - +0.093 ns
   * - Violations after pass 0
     - 42,920
     - 41,248
   * - TopMetal1 shorts after pass 0
     - 1,653
     - 357
   * - TopMetal2 shorts and TopVia2 cut spacing after pass 0
     - 131 and 37
     - 71 and 3

The run was stopped after its first pass, to free the machine for the sign-off of run 11. The three nets that still
have a TopMetal1 guide over a partition were not looked at, and no later pass was run.

Decision
--------

`grt_partitions.tcl` is in the flow (commit ed862f3).
