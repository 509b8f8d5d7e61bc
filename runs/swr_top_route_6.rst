swr_top route 6: clock buffers far from their loads
===================================================

This run built the top with `make TOP_VIEWS=build/swr_top/partition_cts_views top_global_route`, on views of the
partition's clock-tree database (`make top_partition_cts_views`), so that the top could start while the partition
was being routed. It started from an empty build folder on the scripts of commit ec1a9d7.

After the tree, the slow corner read -0.028 ns and hold at fast +0.049 ns, with placement parasitics. Global routing
then stopped at its limit of 30 passes with four tiles in the spine's middle one track over capacity:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: ... net:clknet_5_4__leaf_clk_spine3_2 net:clknet_4_8__leaf_clk_spine1_2 ...
           comment: capacity:32 usage:33 overflow:1
           bbox = (1332.0000, 1497.6000) - (1339.2000, 1504.8000) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

With 100 passes allowed (`global_route.tcl`) it converged after 31. The repair after it then met a hold miss of
-3.08 ns that no hold buffer could fix, and -1.34 ns of setup on grants into the partitions. The run was stopped
in its antenna repair, and a probe on the same clock-tree database read the worst hold path:

.. code-block:: text

     8    0.885    0.034    0.078    1.245 ^ clkbuf_leaf_26_clk_spine1_1/X (sg13g2_buf_16)
                   6.864    3.610    4.855 ^ g_plane[1].u_plane/out_data[45]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -3.810   slack (VIOLATED)

The leaf buffer sits at x = 1277 um and its eight flip-flops at x = 1640 to 1679 um. Its global route was about
5 mm long, around the congested tiles. Of the 365 buffers that the tree builder placed below the top's taps, 161
were 100 to 300 um from the centre of their loads, most of them at the spine's middle (x = 1259 to 1296 um), where
they crowd the tiles that overflowed. The legaliser had moved one cell 1002 um right after the tree was built. The
top's database has no regions that could have pushed them there, and a test on the same database showed room for them
beside their loads: moved there and legalised, none moved more than 30 um.

Fix
---

`cts.tcl` now moves every buffer of the local trees to the centre of its loads in eight passes, so that the upper
levels follow the leaves, and legalises them before the taps' delay lines are trimmed. On the final partition views
(run `swr_top_route_7`) it moved buffers 324 times and the largest move of the legaliser was 34 um. The clock
figures after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Spread of the four partition taps (ps)
     - 120
     - 7
     - 4
   * - Insertion delay, both levels (ns)
     - 5.1
     - 3.226
     - 1.680
   * - Skew across both levels (ns)
     - 0.6
     - 0.436
     - 0.200

Setup at slow read -0.030 ns and hold at fast +0.051 ns after the tree.
