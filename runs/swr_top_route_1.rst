swr_top route 1: H-tree and the first global route
===================================================

The top was placed again on the views of the routed partition, whose Liberty carries the partition's own clock
tree (1.600 to 2.040 ns at slow, 0.773 to 0.947 ns at fast, from its clock pin to its registers) and whose outline
grew to 1252.80 um. The clock tree was then built by `flow/swr_top/htree.tcl`, and the first global route was run
on it with the spine of the plan, 302.40 um high.

Placement
---------

With ideal clocks, OpenSTA subtracts a macro's clock tree path from its clock pin, so the partitions' registers
and the top's registers are both taken at the ideal edge. A first attempt that also gave the top's registers the
partitions' mean latency as ideal latency counted it twice: the grant paths into the partitions read -1.6 ns and
the repair worked against a false picture. It was taken out, and the placed top reads 0.000 ns at slow.

Clock tree
----------

The H from the clock pin to the four partition taps was balanced from the start: the taps arrived within 4 ps of
each other at slow. The top's own registers were the problem. With one tap for each quarter of the spine, a local
tree had to cover 1.25 mm by 150 um, and the tree builder made trees 10 to 11 buffers deep with 6 mm of wire a
sink (`CTS-0101 Average sink wire length 6038.79 um`). With four taps a quarter, cut into equal numbers of sinks,
the last slice near the notch was still 600 um wide:

.. code-block:: text

   tap 1.3 at (2094,1327) 2.397: sinks 96 min 3.232 max 3.517 mean 3.349
   figure slow skew_ns 0.791 (limit 0.6)

Each quarter now has a hub that drives six taps over slices of equal width, and `flow/swr_top/tap_delay.tcl` trims
the delay lines after the local trees exist: a short line ahead of each early tap brings it to the latest tap of
its quarter, and the quarter's line sets that tap on the partitions' mean. Setup repair after the tree left strings
of 28 rebuffers on a request path (-0.70 ns after legalisation), so the rebuffer chains are taken out there too, as
at placement.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Four taps a quarter
     - Six slices and trimmed lines
   * - Tap spread, slow / fast (ps)
     - 4 / 3
     - 4 / 3
   * - Top registers, slow (ns)
     - 2.749 to 3.517
     - 2.864 to 3.095
   * - Skew across both levels, slow / fast (ns)
     - 0.791 / 0.607
     - 0.444 / 0.348
   * - Insertion delay, slow / fast (ns)
     - 3.517 / 2.026
     - 3.170 / 1.802
   * - Worst setup slack after the tree, slow (ns)
     - -0.718
     - -0.203

Global route
------------

The router did not converge. Its overflow grew over the extra passes, and the congestion report after 25 of them
held 9,254 overflowing tiles between y = 1150 and 1700 um, the spine and the partitions' edges beside it:

.. code-block:: text

   congestion-5.rpt: 8585 tiles, overflow 151397
   congestion-25.rpt: 9254 tiles, overflow 214440
   comment: capacity:27 usage:37 overflow:10

The cause is the spine's height, not the cells. 1,862 nets cross the vertical line through the spine's middle,
because every character, request and grant bus reaches all four arbiter bands. Only Metal3 and Metal5 run across,
and 302.40 um of them give 1,438 tracks before any derating. The run was stopped after 9 of the second round of 30
passes.

Fix
---

`flow/swr_top/floorplan.py` sizes the spine for the nets across its middle: 1,860 nets on 75% of 4.76 tracks a
micron give 521.64 um. The die grows from 7.53 to 8.08 mm2, its height from 2852.32 to 3071.56 um, and the notch
to 972.00 um. The horizontal layers keep more of their tracks at global route (0.15 on Metal3 and 0.05 on Metal5).

Not checked in this run: routing, extraction and sign-off.
