swr_top trial: detoured global routes beside the planes
=======================================================

Run 23's worst path lost 3.59 ns in one gate whose net the global route took 630 um east and back across the
spine's middle. This trial looks for such nets in a whole global route and for their cause. It ran in a separate
build folder on commit 7df404a's RTL and constraints (the RTL of the next layout), on the views of the placed
partition (`make top_partition_views`), through the global route stage and `grt_repair.tcl` with the flow of
0721efb. The views of the placed partition leave one partition input 0.95 ns short, so its slack figures are
not those of a routed partition and are not used here.

`flow/swr_top/studies/detours.tcl` reads a database with global-route guides and gives each signal net the distance
by which its guides reach beyond its pins' bounding box. A Steiner tree stays inside that box, so the overhang is
the detour.

Detours
-------

.. code-block:: text

   net                              guide_um  hpwl_um  overhang_um  pins box (um)          guides box (um)
   g_plane[1].u_plane/net2741          1829      733        484      1305 1313 1414 1938   1303 1310 1894 1937
   u_registers/net5516                 2110     1368        382      2067   13 2160 1287   2066    7 2534 1289
   g_plane[1].u_plane/_01940_          1584      604        361      1344 1389 1369 1968   1282 1382 1656 1973
   g_plane[1].u_plane/net2488          1512      786        344      1299 1321 1453 1953   1296 1318 1786 1958
   ...
   Listed 30 of 45236 routed signal nets, 261 with guides more than 100 um beyond their pins

At the end of the global route stage 261 nets reach more than 100 um beyond their pins, 249 of them inside the
spine. Their pins span the spine's height (from the lower partitions' edge at y = 1,290 um to the upper ones' at
1,990 um) within a narrow width. Plane 0's nets mostly go west (105 of 142) and plane 1's east or west, 300 to 480 um,
and come back. `grt_repair.tcl`, which routes every net again, left 257. The exceptions are the register slave's
nets from the die's lower and upper edges, which must go round a partition, since the partition's abstract blocks
Metal2 to Metal5.

Cause
-----

The nets are vertical. Of the top's signal layers, Metal2 and Metal4 run vertically, and the global routes hold back
65% of Metal2 (for the cells' pins) and 20% of Metal4. Beside the planes, whose cells connect to pins on both of the
spine's edges, that left too few vertical tracks, and the router went sideways for them. The same database was
routed again globally, in one session a setting, with every other setting of the flow's global routes:

.. list-table::
   :header-rows: 1

   * - Held back on Metal2, Metal3, Metal4, Metal5
     - Wire length
     - Metal4 usage
     - Nets more than 100 um beyond their pins
   * - 0.65, 0.2, 0.2, 0.15 (flow of 0721efb)
     - 6.149 m
     - 39.95%
     - 248
   * - 0.65, 0.2, 0.05, 0.15
     - 6.031 m
     - 35.49%
     - 88
   * - 0.5, 0.2, 0.05, 0.15
     - 5.983 m
     - 31.12%
     - 51

None overflowed. With 5% of Metal4 held back, the five longest detours left are the register slave's nets round the
partitions. Metal2 stays at 65%, because the detailed router's violations crowd there (runs 22 and 23).

Fix
---

`flow/swr_top/grt_layers.tcl` holds back 5% of Metal4 in every global route of the top.

The first two passes of the detailed router were then run on the first two global routes of the table, in one
session each on three threads, without the H-tree's guides, which neither had:

.. code-block:: text

   held back on Metal4     20%       5%
   pass 0 violations       26,827    26,710
   pass 1 violations       9,177     10,714
   Metal4 after pass 1     1,410     2,756   (shorts and spacing)
   wire length             5.288 m   5.198 m

The vertical routes that no longer detour crowd Metal4 beside the planes, and the second pass leaves 17% more
violations, almost all of them on Metal4. Whether later passes clear them, and what the shorter wires give the
timing, was not run in this trial; the next layout of the top is the first to use the setting.

The test_mode net showed slews of 17 to 37 ns in this trial at its four partition diodes and the reset
synchronisers' bypass gates. It has no input buffer, because the flow's port buffering skips an input under case
analysis. Run 23's sign-off, whose worst slew was 4.979 ns on a net of plane 0, did not list it; why was not
traced.
