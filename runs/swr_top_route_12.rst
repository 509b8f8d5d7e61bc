swr_top route 12: a free site beside every cell of the top
===========================================================

This run tried one placement change against run `swr_top_route_11`, on the same final partition views and the same
scripts (commit 8c18c60): `CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1` and `CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1` in
`flow/swr_top/config.mk`, so that the placer and the legaliser keep one site free on each side of every cell. It was
built from synthesis with `make top_grt_repair`, then `make top_route TOP_ROUTE_CORES=7`, beside run 11.

Why
---

In run `swr_top_route_10`, the detailed router's markers followed the cells' pin density. Tiles of 20 x 20 um in
the spine were counted from the placed database and the router's report:

.. code-block:: text

   pins per 100 um2   tiles   markers per tile
         10            287         2.9
         20            570         6.6
         30            225        11.2
         40             24        18.8

A picture of the worst tile (1310, 1670 um) showed crossbar-plane cells in full rows under Metal3 and Metal5 that
were taken on nearly every track.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (no padding)
     - Run 12 (padding)
   * - Spine tiles over 30 pins per 100 um2, after the tree
     - 311
     - 70
   * - Pins per 100 um2, 90th and 99th percentile
     - 31.2, 40.0
     - 26.0, 33.0
   * - Global-route demand, all layers
     - 598,612
     - 648,345
   * - Slow corner after `grt_repair.tcl`
     - +0.227 ns
     - +0.113 ns
   * - Detailed router, after pass 0
     - 42,920
     - 40,197
   * - Detailed router, at 80% of pass 1
     - 23,240
     - 23,630

Decision
--------

The padding took the pin density down by a sixth but the router's markers only by 6% in its first pass and not at
all in its second, and it cost 8% more wire and 0.11 ns of setup slack. The run was stopped in its second pass and
the padding was not taken. Run 11 then showed that the router's markers fall sharply from its fourth pass on
without it.
