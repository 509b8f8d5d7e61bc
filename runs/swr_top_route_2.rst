swr_top route 2: global route on the taller spine
=================================================

The top was built again from the floorplan with the spine of 521.64 um from route 1, on the same views of the
routed partition. Placement met timing in the flow's view (0.000 ns), and the tree came out as in route 1:

.. list-table::
   :header-rows: 1

   * - Clock figure (placement parasitics)
     - Slow
     - Fast
   * - Spread of the four partition taps (ps)
     - 6
     - 4
   * - Insertion delay, both levels (ns)
     - 3.205
     - 1.873
   * - Skew across both levels (ns)
     - 0.446
     - 0.380

After the tree the slow corner read -0.036 ns (TNS -0.074 ns) and hold at the fast corner 0.055 ns.

Layers of the H-tree
--------------------

The first global route kept the clock nets that drive no register on TopMetal1 and TopMetal2
(`set_routing_layers -clock`). The router takes those nets from the timer's clock network, so the local trees below
the taps and hclk's tree were held there too, and some 500 of their tiles overflowed by about 270 tracks each:

.. code-block:: text

   srcs: net:clk_spine3_4 net:clk_spine3_5
   comment: capacity:32 usage:303 overflow:271

Marking those nets as signals in the database changed nothing, because the router does not read that mark. The
clock range was opened to Metal2 to TopMetal2, and the H's own routes are now drawn as guides for the detailed
router after global routing (`flow/swr_top/htree_route.tcl`). The detailed router first refused them and a few
antenna jumpers of the global router with `DRT-0155` (a layer outside Metal2 to Metal5), so its range is raised to
TopMetal2 before it starts (`flow/swr_top/detail_route.tcl`). A test run then passed the guides and started its
first pass.

Congestion
----------

With 0.15 on Metal3 and 0.05 on Metal5 the router stalled at about 115 overflowing tiles, all horizontal, at the
spine's middle (x = 1260 to 1410 um). With 0.05 on Metal3 and none on Metal5 it converged:

.. code-block:: text

   Metal3          557809        194839           34.93%             0 /  0 /  0
   Metal5          581268        178690           30.74%             0 /  0 /  0
   Total          2778690        621240           22.36%             0 /  0 /  0

Timing at global route
----------------------

The flow's repair reached -0.04 ns, but the antenna repair that follows it put in about 2,300 diodes and 500
jumpers on the spine's long nets, and the slow corner fell to -0.97 ns. The partitions' outputs on the spine edge
now get a buffer beside the pin, which halved the diodes that the partitions' edges need (2,520 to 1,440) and took
their slews off the partition's weak output cells, and a repair runs again after the antenna repair.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Before the antenna repair
     - After it
     - After the second repair
   * - Worst setup slack, slow (ns)
     - -0.042
     - -0.969
     - -0.626
   * - Total negative slack, slow (ns)
     - -0.1
     - -123.7
     - -8.85
   * - Worst hold slack, fast (ns)
     - 0.050
     - -0.138
     - 0.050

The remaining paths run from a partition's request pins through an arbiter into its lock and into the request ages
(`u_group1/req_output[0]` to `g_arbiter[3].u_arbiter/lock_requester[0]`, 5.5 ns of the top's logic after the
partition's 3.79 ns clock to output), which is the one-cycle arbitration of the plan, and from the partitions'
character pins into the plane output registers. The repair meets them in its own view and loses them when the new
cells are legalised and the nets routed again in the crowded middle of the spine.

Detailed routing of this database was not run. Its figures rest on the partition views before the partition's
timing ECO.
