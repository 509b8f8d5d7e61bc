swr_top route 22: a taller spine for the horizontal buses
=========================================================

Run 21's final route left 9,030 of its 9,140 markers in the spine, most of them shorts on Metal2, Metal3 and
Metal5. `flow/swr_top/studies/spine_crossings.py` counts the routed wires of the horizontal layers that cross
vertical cuts of the spine. On run 21's final database the busiest cut, x = 1,450 um just east of the channel, is
crossed 2,033 times (993 on Metal3, 1,019 on Metal5, 21 on TopMetal2), 82% of the 2,484 tracks of Metal3 and Metal5
in a spine of 521.64 um, and the share stays above 75% over 800 um of the spine's length:

.. code-block:: text

   x (um)    Metal3    Metal5 TopMetal2     total  share of Metal3 and Metal5 tracks
     1100       960      1025        13      1998  80%
     1400       966      1026        19      2011  81%
     1450       993      1019        21      2033  82%
   Busiest cut x = 1450 um: 2033 crossings on 2484 tracks (82%)

The global router saw no overflow there only because it held back 5% of Metal3 and none of Metal5. The spine was
sized for 1,860 nets across its middle at 75% of the tracks, but the busiest cut is not at the middle, and the
repeaters and detours of the routed design add to the count.

Changes
-------

This run is the top's flow at commits 9c52d71 and 68ffafa, on the partition views of run `swr_port_group_eco_9`:

- `floorplan.py` sizes the spine for the 2,033 crossings at 60% of the tracks: 714.42 um, so the die grows from
  8.08 to 8.56 mm2, the partitions above the spine move up by 192.78 um, and the notch narrows to 962.88 um;
- the global route, and the repair's global route in `eco.tcl`, hold back 20% of Metal3 and 15% of Metal5;
- the two-column via stacks of f02aed8 are routed from the floorplan for the first time.

The repair's global route kept the old shares in the first start of the final route, which was stopped in its first
pass. The repair and the final route were started again once `eco.tcl` matched the flow (68ffafa).

Floorplan to global route
-------------------------

`make top_eco TOP_ROUTE_CORES=14` from 05:46. The clean clone's build ran beside it at nice 19, but in its own
session, so that the kernel's per-session groups gave it an equal share of the processors whatever its nice value:
during the first route's pass 0 it used eight processors and the router one to six. From 07:22 its group was set to
nice 19 (`/proc/PID/autogroup`) and the router had thirteen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Long wires at placement
     - 607
     - 881
   * - split_crossings after placement
     - 2,101 cells copied, 1,866 -> 1,096 nets across the middle
     - 2,926 cells copied, 2,062 -> 1,099
   * - Slow setup after the tree's repair
     - -0.268 ns, 1 endpoint
     - -0.727 ns, 338 endpoints
   * - Global route wire length, overflow
     - 5.32 m, none
     - 5.97 m, none
   * - Slow setup and fast hold after `grt_repair.tcl`
     - +0.110 ns, +0.086 ns
     - -0.050 ns (TNS -0.215 ns), +0.079 ns
   * - Antenna diodes at global route
     - 604, 29 and 1 in three rounds
     - 991, 81, 19, 1 and 1 in five rounds, one net left

The spine's extra 192.78 um lengthen every path between the bands above and below it, and the tree's repair and
the global route's repair end short of run 21's slack.

First detailed route
--------------------

.. code-block:: text

   pass         0        1
   violations   34,188   17,739       (run 21: 52,590 and 31,148)
   minutes      32.9     18.8         (run 21: 16.7 and 13.4; pass 0 here shared the processors, see above)

After pass 1 the router's table reads:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1 To..l2
   Metal Spacing     3993      0    195    291      0    184      0     51      9
   Short             7625      1   2628   1249      3   1452      1      7     50

Against run 21's first route, Metal3 shorts fall from 12,678 to 2,628 after pass 0 and Metal5 shorts from 11,243
to 3,500. Metal2, where the cells' pins are, is now most of what is left.

`flow/swr_top/drc_map.py` on the first route's report (14,728 markers, all in the spine, 10,051 on Metal2): 5,329
lie 20 to 60 um from the nearer partition edge, among the arbiter bands' densest cells and the partition pins'
buffers and diodes, and 684 at 120 to 125 um, just inside the bands' inner edge at 128 um. Beyond 130 um, in the
spine's middle, each 5 um strip holds 32 to 164.

Repair on the routed extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Slow setup on the extraction of the first route
     - -1.181 ns
     - -0.702 ns (TNS -8.916 ns)
   * - repair_design: long wires, buffers
     - 281, 428 in 386 nets
     - 342, 520 in 431 nets
   * - Slow setup and fast hold in the repair's own view
     - +0.136 ns, +0.065 ns
     - +0.081 ns, +0.050 ns
   * - Cells new, resized or moved
     - 518
     - 618 (1,134 nets touched)

As in run 21, legalisation after the repair moves one cell by about 700 um (712.7 um here, 691.2 um there). That
cell was not traced.

Final route
-----------

`make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=5`, from 08:07 on the repaired database, fourteen threads, the
same bound as run 21's:

.. code-block:: text

   pass         0        1        2        3        4        5
   violations   41,250   18,315   17,226   5,868    4,090    3,556
   minutes      24.4     19.0     20.5     44.9     34.9     33.8
   run 21       60,516   32,227   32,440   15,116   11,073   9,140

After pass 2 the router's table reads:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing     3654      0    146    352    188     66     83
   Short             6694      1   2722   1662   1480      9    168

After pass 4:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing      529      0     68      0    109     34     45     33
   Short             1607      2    754      1    374    464      9     61

After pass 5:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing      439      0     54    108     28     21     10
   Short             1347      1    724    344    447      0     33

The route took 2 h 58 min (run 21: 4 h 38 min), and fill, the final report and the GDS ended at 11:12. Every pass
leaves 32 to 63% fewer violations than run 21's, and 3,556 are left after six passes against 9,140. Metal2, where
the cells' pins are, holds 60% of what is left after pass 2 and half after pass 5, so the spine's height is no
longer what binds. `drc_map.py` on the final report puts 3,551 of the 3,556 markers in the spine.

Partial sign-off
----------------

`signoff run signoff/swr_top.toml --only slack,electrical --out build/signoff/top22_quick -j 12` on the GDS, from
11:12 to 11:18 (SIGNOFF PARTIAL, both checks open):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (whole sign-off)
     - Run 22 (partial)
   * - Setup at slow, func
     - -5.650 ns, 362 of 3,779 endpoints, TNS -1,137 ns
     - -0.149 ns, 3 of 3,779 endpoints, TNS -0.382 ns
   * - Worst path
     - spine_output[95] to g_age[31].u_age/age[3]
     - u_group3/out_stop[2] to g_plane[1].u_plane/path_stop[6]
   * - Hold
     - +0.038 ns
     - +0.057 ns
   * - Pins over the slew limit at slow
     - 70 (worst 6.902 ns against 2.507)
     - 8 in func and shift (worst g_plane[0].u_plane/_13684_/A1, 2.564 ns)
   * - Pins over the capacitance limit
     - 11
     - none

The whole sign-off, with routing, antenna, DRC and LVS, and the project's own checks had not run on this layout when
this record was written.

The whole sign-off started on this GDS did not finish, and the run's build folder no longer exists, so its whole
sign-off was never recorded. Run `swr_top_route_23` is the next top with a whole sign-off.
