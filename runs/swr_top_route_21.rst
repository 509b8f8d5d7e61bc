swr_top route 21: the top at HEAD on the partition views of run eco 9
======================================================================

This run is the top's flow at commits 7242214 to 4fbca5f in the build folder that holds the partition of run
`swr_port_group_eco_9`, on that run's routed views. It is the first build of the top whose floorplan reads the
routed partition's abstract (16125e3), and the first whose first detailed route stops after two passes (7242214).
The final route was stopped half way through its fourth pass, and the GDS and the sign-off were not run: the stop
at global route below and its two restarts cost the time they needed.

Floorplan to global route
-------------------------

`make top_grt_repair` ran the floorplan again from a `1_synth.odb` written with the routed abstract, and every later
stage. The outline, partitions and spine are run 20's (spine 521.64 um, die 8.076 mm2).

.. code-block:: text

   long wires at placement                  607 (run 20: 601)
   split_crossings after placement          2,101 cells copied, nets across the middle 1,866 -> 1,096
   split_crossings after the tree           124 cells copied, 1,239 -> 1,140
   slow setup after the tree's repair       -0.272 ns (run 20: -0.285 ns)

The global route stage then stopped in `post_global_route.tcl`:

.. code-block:: text

   [INFO GRT-0302] Inserted 201 jumpers for 169 nets.
   [INFO GRT-0015] Inserted 278 diodes.
   ...
   [INFO RSZ-0099] Repairing 322 out of 322 (100.00%) violating endpoints...
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (268, 187) usage=65535 limit=3100

The flow's antenna repair had lifted segments of 169 nets to higher layers (jumpers) as well as adding diodes. The
incremental global route of the repair that follows it then read an edge usage of 65535, an underflow of a
16-bit count, on its first change. The same repair's incremental global route before the antennas had passed in
this stage, and run 18, whose repair met 228 jumpers, had passed too, so the jumpers are the likely cause but not a
proven one.

Commit 4fbca5f makes the flow's antenna repair add diodes alone: `global_route.tcl` wraps `repair_antennas` with
`-diode_only`. A first try, which left the antennas to `post_global_route.tcl`, stopped there with EST-0104
(inconsistent parasitics state), since the estimator had been set up on global routing before the diodes went in.
With the wrapper the stage and `grt_repair.tcl` ran through:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - Antenna repair at global route
     - diodes and jumpers
     - 604, 29 and 1 diodes in three rounds, no violation left
   * - Slow setup after `post_global_route.tcl`
     -
     - +0.113 ns (233 buffers, 423 cells resized)
   * - Slow setup and fast hold after `grt_repair.tcl`
     - -0.057 ns, +0.087 ns
     - +0.110 ns, +0.086 ns
   * - Overflow
     - none
     - none

The global route stage took 15 to 19 minutes at each of its three starts on six threads.

First detailed route
--------------------

Two passes (`TOP_FIRST_ROUTE_LAST_PASS` = 1) on fourteen threads, from 13:08:

.. code-block:: text

   pass         0        1
   violations   52,590   31,148
   minutes      16.7     13.4       (run 20 on twelve threads: 52,716 and 31,488 in 26.7 and 22.4 minutes)

The two passes and the pin access took 32 minutes, where run 20's three took 70.

Repair on the routed extraction
-------------------------------

`make top_eco` from 13:41 to 14:06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (three passes)
     - Run 21 (two passes)
   * - Slow setup on the extraction of the first route
     - -0.811 ns (TNS -15.613 ns)
     - -1.181 ns (TNS -18.100 ns)
   * - repair_design: long wires, buffers
     - 272, 368 in 314 nets
     - 281, 428 in 386 nets
   * - repair_timing setup: endpoints, buffers, resized
     - 347, 54, 44
     - 332, 60, 78
   * - Hold endpoints, buffers
     - 4, 4
     - 2, 2
   * - Slow setup and fast hold in the repair's own view
     - +0.202 ns, +0.065 ns
     - +0.136 ns, +0.065 ns
   * - Cells new, resized or moved
     - 469
     - 518 (975 nets touched)
   * - Gcells over capacity after the repair's global route
     - 42
     - 43, of them 1,108 to 1,418 um across the spine's lower edge, and some on the partitions' edges

The repair again adds its repeaters where the router's detours of the first route lie, and its global route again
leaves the spine's middle one track over in places (GRT-0115, `congestion_eco.rpt`).

Final route
-----------

`make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=3`, from 14:06, fourteen threads:

.. code-block:: text

   pass         0        1        2        3
   violations   60,516   32,227   32,440   23,802 half way
   minutes      27.3     20.2     17.8     24 to half way

The fourth pass stood at 23,802 violations half way, at 15:41, and the run was stopped there so that the working
day ended between runs; it took twice the time of the first route's passes, so a final route of ten passes needs
about three hours on fourteen threads. Its database was not written.

Where run 20's violations lay
-----------------------------

`flow/swr_top/drc_map.py` on run 20's final route report (16,832 markers after three passes): 16,803 lie in the
spine, 9,952 on Metal2. Of those in the spine, 4,356 lie inside a pair of TopMetal1 straps, which covers 9.4 um of
every 74.54 um (12.6% of the spine's width), and about 700 to 1,200 in each 2 um column elsewhere. The markers are
2.4 times as dense under the straps' via stacks from Metal1 to TopMetal1 as away from them.

Final route, second start
-------------------------

`make top_final TOP_ROUTE_CORES=14`, with the flow's bound of ten passes (numbered 0 to 9), from 16:10 on the same
repaired database. Its first three passes repeat the first start's counts exactly, as a fixed thread count
should. Beside it a build of a clean clone ran at nice 19: unbound on eight threads during passes 0 and 1, then
held to one processor, and to four during passes 2 to 5.

.. code-block:: text

   pass         0        1        2        3        4        5        6        7        8
   violations   60,516   32,227   32,440   15,116   11,073   9,140    8,404    7,521    6,935
   minutes      35.0     33.9     25.8     45.7     28.7     61.0     37.9     43.1     84.3

After pass 7 the router's table reads, by layer:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5 To..l1 To..a2 To..l2
   Cut Spacing          0      0      0      0      0      0      0      2      0
   Metal Spacing      982      0    111      0    279    168      3      0      2
   Short             2304      1   1124      2    860   1623     46      0     14

Pass 9 started at 22:51; it, fill, the final report and the GDS were still to come when this record was written,
and at the pace of pass 8 they end after the working day. From pass 5 on, each pass removes only 8 to 18% of the
violations left.

The passes took 26 to 84 minutes, against 18 to 27 in the first start: the first two ran beside the clean build's
own detailed route, and from the fourth on the work ends in a few tiles of the spine's middle, and in pass 5 three and a
half of the fourteen threads were busy on average (3 h 34 min of processor time in 61 minutes). A final route of ten passes at this design takes about seven and a half hours on this machine, not the three that
the first start's passes suggested.

Verdict
-------

No verdict yet: the final route's last pass, its GDS and the sign-off of this build had not run when this
record was written. With the flow's bound the antenna rounds after the router are skipped, so the 185 nets of run
20's antenna miss are expected again. About 6,900 violations after nine passes, against 1,097 after ten in run 11
(before the repeaters every 900 um and the repair on the routed extraction), show that the spine's middle is
still too full for the router; `flow/swr_top/drc_map.py` on this route's report is the next step, together with
narrower via arrays under the spine's TopMetal1 straps (doc/floorplan.rst, open points).
