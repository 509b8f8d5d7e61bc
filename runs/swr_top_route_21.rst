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

Pass 9 started at 22:51 and was lost with every other run when the machine stopped; its database was not
written. From pass 5 on, each pass removes only 8 to 18% of the violations left.

The passes took 26 to 84 minutes, against 18 to 27 in the first start: the first two ran beside the clean build's
own detailed route, and from the fourth on the work ends in a few tiles of the spine's middle, and in pass 5 three and a
half of the fourteen threads were busy on average (3 h 34 min of processor time in 61 minutes). A final route of ten passes at this design takes about seven and a half hours on this machine, not the three that
the first start's passes suggested.

Final route, third start
------------------------

`make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=5`, from 23:15 on the same repaired database, so that the
route, its GDS and a whole sign-off end within the working day. Passes 0 to 2 again repeat the counts above
exactly. For its first two passes a study of narrower via arrays (runs/swr_top_via_columns.rst) ran beside it on
six threads.

.. code-block:: text

   pass         0        1        2        3        4        5
   violations   60,516   32,227   32,440   15,116   11,073   9,140
   minutes      44.6     42.2     32.5     53.9     32.0     73.0

The route and its pin access took 4 h 38 min, and fill, the final report and the GDS ended at 03:59. The
passes repeat the second start's counts exactly. After pass 5 the router's table reads:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing     1332      0    136      0    323    185      4      2
   Short             2837      1   1488      2   1012   1756     48     14

Where the last violations lie
-----------------------------

`flow/swr_top/drc_map.py` on this route's report: 9,030 of the 9,140 markers lie in the spine, 4,169 on Metal2.
2,734 of those in the spine lie inside a pair of TopMetal1 straps (12.6% of the spine's width), so the markers are
3.0 times as dense under the straps' via stacks as away from them, against 2.4 times after run 20's three passes:
the router clears the rest of the spine faster than the columns under the straps. By distance from the nearer
partition edge, 1,520 lie 115 to 125 um from it, just inside the arbiter bands' inner edge
(runs/swr_top_via_columns.rst).

Verdict
-------

`signoff run signoff/swr_top.toml --record -j 12` from 04:00 to 04:51: **SIGNOFF OPEN** (every miss is on the
pending list), 23 checks passed, not signed off. Against run 20:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20 (three final passes)
     - Run 21 (six final passes)
   * - Setup at slow, func
     - -7.254 ns, 388 endpoints, TNS -1,224 ns
     - -5.650 ns, 362 endpoints, TNS -1,137 ns
   * - Setup at typical
     - -1.984 ns
     - -0.583 ns
   * - Hold at fast
     - +0.069 ns
     - +0.038 ns
   * - Slew and capacitance at slow
     - 83 and 8 pins
     - 70 and 11 pins
   * - Routing
     - 15,665
     - 8,677
   * - Antenna
     - 185 nets
     - 198 nets
   * - LVS
     - 1,140 shorts, 58 wires on the partitions' Metal2
     - 205 shorts
   * - DRC
     - 5,397 markers
     - 1,328 markers
   * - macros, levels
     - fail, open
     - pass, pass

The worst setup path now runs from `spine_output[95]` to `g_age[31].u_age/age[3]`, and `rebuffer8249` drives
1,021 fF of wire: the misses still sit on the spine's detoured wires. Mutants stay at 25 of 30, now a 'tool:' row
(README, Status). `make checks_area checks_ir` passed on this layout (hold buffers 0.04% of the top's cell area,
top drop 0.271% and 0.311%). A first `make checks_flat` stopped on 238,930 warnings: both levels name their SPEF
after the corner, and the flat timer's converted copy of the top's SPEF was read again for the partitions.
`scripts/flat_timing.tcl` now keeps one converted copy a source file, and its run then reads -5.650 ns (TNS
-1,132 ns) at slow in func and meets the rest; `make checks_clock` passes (insertion 2.876 ns, skew 0.428 ns,
taps within 42.4 ps at slow). The scan shift through the 11 top chains and the four-state run of the netlist pass.
