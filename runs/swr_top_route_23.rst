swr_top route 23: 65% of Metal2 held back, in `make -k signoff` from an empty build folder
===========================================================================================

This run is the top's part of `make -k signoff TOP_ROUTE_CORES=14` in an empty build folder, on the views of the
partition's run `swr_port_group_eco_10` (which equal run eco 9's figures). Against run `swr_top_route_22` two things
changed (commit 0721efb, from runs/swr_top_trial_metal2.rst):

- every global route of the top holds back 65% of Metal2 instead of 50% (`flow/swr_top/grt_layers.tcl`);
- `grt_repair.tcl` routes every net globally again in its own session before its incremental route.

`eco.tcl` also names the cells that legalisation moves furthest (a074781). The make was started at a074781's
flow, stopped once after the tree and started again at 0721efb, so the global route and every later stage ran on
0721efb's inputs; it was stopped and started again once more after the repair on the routed extraction, with
`TOP_ROUTE_LAST_PASS=5` on the command line, the same bound as runs 21 and 22.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Long wires at placement
     - 881
     - 881
   * - Slow setup after the tree's repair
     - -0.727 ns
     - -1.017 ns (TNS -80.5 ns)
   * - Global route wire length, overflow
     - 5.97 m, none
     - 6.12 m, none
   * - Antenna diodes at global route
     - 991, 81, 19, 1 and 1
     - 1,144, 165, 18, 10 and 3
   * - Slow setup at the end of the global route stage
     -
     - -11.545 ns (TNS -292 ns); slew up to 17.96 ns at `g_plane[0].u_plane/wire2879/A`
   * - Slow setup and fast hold after `grt_repair.tcl`
     - -0.050 ns (TNS -0.215 ns), +0.079 ns
     - -1.177 ns (TNS -2.296 ns), +0.078 ns

The global route stage's own repair (`post_global_route.tcl`) reached +0.023 ns in its view, and its last
legalisation and incremental route of the changed nets then left slews of 7 to 18 ns on a few nets of plane 0,
and -11.5 ns. `grt_repair.tcl`, which now routes every net again first (6.27 m, no overflow), took that back to
-1.177 ns on few endpoints (TNS -2.3 ns), with 8 pins still over the slew limit (worst 4.80 ns at
`g_plane[0].u_plane/_07951_/B`). Which nets the incremental route of the global route stage detoured was not
traced in this run.

First detailed route
--------------------

.. code-block:: text

   pass         0        1
   violations   28,491   9,576        (run 22: 34,188 and 17,739)
   minutes      9.1      6.8          (run 22: 32.9 and 18.8; fourteen threads in both)

After pass 1 Metal2 holds 2,145 spacing and 2,236 short violations (4,381; run 22: 11,618), Metal3 1,573 shorts,
Metal4 1,280 and Metal5 1,625.

Repair on the routed extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Slow setup on the extraction of the first route
     - -0.702 ns (TNS -8.916 ns)
     - -1.699 ns (TNS -16.585 ns)
   * - repair_design: long wires, buffers
     - 342, 520 in 431 nets
     - 330, 541 in 449 nets
   * - Slow setup and fast hold in the repair's own view
     - +0.081 ns, +0.050 ns
     - -0.200 ns (TNS -0.248 ns, 5 endpoints), +0.051 ns
   * - Cells new, resized or moved
     - 618
     - 637

The setup repair stops at `g_plane[1].u_plane/path_stop[6]`, the endpoint of run 22's worst path at sign-off
(from `u_group3/out_stop[2]`).

The cells that legalisation moved about 700 um are now named. The ten furthest, 630 to 701 um, are buffers that
repair_design inserted (`sg13g2_buf_8`, `u_registers/wire9683` to `wire9700`) on the register slave's nets between
the die's upper and lower edges and the spine. On the five that were traced, the net ran from a buffer within
15 um of the die's edge (y = 11 or 3,250 um) to one at the spine's edge (y = 1,281 to 1,292 or 1,969 to 1,976 um);
repair_design, bounded at 900 um, put a buffer on the straight line between them, over a partition, where no row
is, and legalisation moved it back beside the spine's edge. Those nets keep their long wire. Their paths' slack
was not traced.

Final route
-----------

`TOP_ROUTE_LAST_PASS=5`, fourteen threads, from 15:03 by the machine's clock.

.. code-block:: text

   pass         0        1        2        3        4        5
   violations   37,672   12,394   11,967   2,868    1,506    1,225
   minutes      15.6     10.3     9.4      13.3     9.8      8.6
   run 22       41,250   18,315   17,226   5,868    4,090    3,556

After pass 5:

.. code-block:: text

   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing      222     22      0     40     27      1     13
   Short              391    187      1    127    162      0     32

The route took 1 h 07 min (run 22: 2 h 58 min, run 21: 4 h 38 min, each on fourteen threads), and fill, the final
report and the GDS ended at 16:15. 1,225 violations are left after six passes, a third of run 22's 3,556; Metal2
still holds half of them (613).

Sign-off
--------

`signoff run signoff/swr_top.toml --record -j 12` on the GDS, from 16:15 to 16:57 by the machine's clock, beside
`make checks sims` (the partition's views and sign-off of run `swr_port_group_eco_10`):

.. code-block:: text

   SIGNOFF OPEN swr_top (not signed off): 23 passed; open: mutants, routing, antenna, drc, lvs, slack, electrical;
   not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21 (whole sign-off)
     - Run 23
   * - Setup at slow, func
     - -5.650 ns, 362 of 3,779 endpoints, TNS -1,137 ns
     - -1.626 ns, 19 of 3,779 endpoints, TNS -3.629 ns
   * - Setup at typical
     - -0.583 ns
     - +1.736 ns
   * - Hold, worst corner and mode (fast)
     - +0.038 ns
     - +0.053 ns
   * - Pins over the slew limit at slow
     - 70 (worst 6.902 ns)
     - 10 (worst 4.979 ns against 2.507)
   * - Pins over the capacitance limit at slow
     - 11 (worst 1,021 fF)
     - 4 (worst 395.2 fF against 300)
   * - Routing
     - 8,677 over 14 rules
     - 1,123 over 12 rules (537 on Metal2)
   * - Antenna
     - 198 nets
     - 251 nets (worst 650.47 against 200); the rounds after the router are skipped at its bound
   * - LVS
     - 205 shorts
     - 49 shorts, among them VDD with VSS at `_035_`
   * - DRC
     - 1,328 markers over 9 rules
     - 214 over 7 rules (128 of M2.b)
   * - Mutants
     - 25 of 30 (the 'tool:' row)
     - 25 of 30 (the same)
   * - Cell area, wire length, power
     - 565,783 um2, 4.89 m, 156.8 mW
     - 613,028 um2, 5.43 m, 157.0 mW

The worst path, `g_arbiter[9].u_arbiter/lock_requester[3]` to `g_plane[0].u_plane/path_stop[7]`, spends 3.59 ns
in one gate, `g_plane[0].u_plane/_07941_` (sg13g2_a22oi_1), which drives 385.6 fF with a slew of 4.94 ns. Its net,
`_00388_`, joins cells 390 um apart (1236, 1814 to 1247, 1428 um), and its global route runs some 630 um east
(to x = 1,865 um) and back across the spine's middle. The net `_05909_` of `_13445_` (sg13g2_nor2_2) beside it runs
the same way (395.2 fF). The repair's own view of the first route's extraction had shown both over the
capacitance limit. Why the global router detoured them there was not traced.

Next run
--------

Commit 90d2125 buffers, in the repair on the routed extraction, every signal net whose extracted capacitance stays
over the repair's target at its driver with an `sg13g2_buf_8` (`flow/swr_top/drive_loads.tcl`). On run 23's first
route it buffered six nets, both of the above among them, and the repair's own view then read -0.200 ns (TNS
-0.200 ns). The final route of that database (run `swr_top_route_24`) was started at 16:48 without a bound on its
passes, so that the antenna rounds after it run too.

Own scripts
-----------

`make -k checks CHECKS_THREADS=3` on the sign-off's netlists and parasitics of this run and of run
`swr_port_group_eco_10`, and `make sims` on the final netlists:

.. code-block:: text

   FAIL  setup func slow: worst slack -1.625 ns, total -3.435 ns      (flat, both levels)
   PASS  hold func fast: worst slack 0.011 ns; shift mode met at both corners
   PASS  insertion delay 2.720 ns slow, 1.257 ns fast; skew 0.557 ns slow, 0.355 ns fast (at most 0.6 ns)
   PASS  taps 12.8 ps slow, 3.8 ps fast between the partitions' clock pins
   PASS  hold buffers 0.04% (top), 0.98% (partition); utilization at the start 52.32%; channels 29.76 um, no cell
   PASS  static drop: top 0.301% VDD, 0.344% VSS; partition 0.131%, 1.258%; total 0.432%, 1.603%
   SCAN SHIFT PASS swr_top (11 chains), swr_port_group (2 chains); XCHECK PASS on the RTL and both netlists

The skew at slow rose from run 21's 0.428 ns to 0.557 ns, 43 ps inside its limit; its cause was not traced.
