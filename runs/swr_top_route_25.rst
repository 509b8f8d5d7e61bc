swr_top route 25: the top laid out again on the RTL of 5dd0ca9, with 5% of Metal4 held back
==========================================================================================

This run is `make top_eco TOP_ROUTE_CORES=14` and then `make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=5` in
an empty build folder, on the views of run `swr_port_group_eco_11`. Against run `swr_top_route_23` (0721efb, RTL of
df5c6f3) it changes:

- the RTL of 5dd0ca9: the core waits for the bus side's view of its reset (two more synchroniser stages), and the
  partition's repairs reach the top through its views and its larger outline (die 8.59 mm2, run 23: 8.56 mm2);
- `constraints/swr_top.func.sdc` of 2d6b059: `hresetn` is a bus input at 8 ns with recovery and removal checked at
  the slave's registers;
- `flow/swr_top/grt_layers.tcl` of ba80dbb: every global route holds back 5% of Metal4 instead of 20%
  (runs/swr_top_trial_detours.rst);
- `drive_loads.tcl` (90d2125), first routed here: the repair on the routed extraction buffers, at its driver, each net
  whose extracted capacitance stays over the repair's target.

The flow's stages ran on six threads and its detailed routes on fourteen, from 03:58 by the machine's clock, beside
the partition's sign-off (four jobs) and the testbench's mutant runs.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - Slow setup after the tree's repair
     - -1.017 ns
     - -0.569 ns
   * - Slow setup at the end of the global route stage
     - -11.545 ns (TNS -292 ns), slews up to 17.96 ns on plane 0
     - -0.181 ns
   * - Slow setup and fast hold after `grt_repair.tcl`
     - -1.177 ns (TNS -2.296 ns), +0.078 ns
     - -0.202 ns (TNS -0.202 ns), +0.083 ns
   * - Nets routed more than 100 um beyond their pins
     - 261 in the trial on the same flow
     - 94

After `grt_repair.tcl` the slow corner's recovery slack is +0.465 ns and the fast corner's removal slack +0.330 ns,
with `hresetn` among the timed inputs. The only pins over the slew limit are the four partition diodes and the
reset synchronisers' bypass gates on `test_mode` (4.43 ns at most), which has no input buffer because the flow's
port buffering skips an input under case analysis. The five longest detours left are the register slave's nets
between the die's lower and upper edges and the spine, which go round a partition.

First detailed route
--------------------

.. code-block:: text

   pass         0        1
   violations   27,720   10,750       (run 23: 28,491 and 9,576)
   minutes      10.8     8.6          (run 23: 9.1 and 6.8)

After pass 1 Metal2 holds 2,025 spacing and 2,343 short violations (4,368; run 23: 4,381), Metal3 1,654 shorts
(1,573), Metal4 2,176 shorts and 587 spacing (run 23: 1,280 shorts), and Metal5 1,455 shorts (1,625). The routes that
no longer detour crowd Metal4, as the trial foresaw.

Repair on the routed extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - Slow setup on the extraction of the first route
     - -1.699 ns (TNS -16.585 ns)
     - -0.484 ns (TNS -4.004 ns)
   * - repair_design: buffers
     - 541 in 449 nets
     - 466 in 410 nets, 6 cells resized
   * - Nets buffered at their drivers (`drive_loads.tcl`)
     - not in the flow
     - 2 (`g_plane[0].u_plane/_00238_` at 284.2 fF and `_00473_` at 272.5 fF, against 300)
   * - Slow setup and fast hold in the repair's own view
     - -0.200 ns (TNS -0.248 ns, 5 endpoints), +0.051 ns
     - +0.169 ns, +0.051 ns
   * - Cells new, resized or moved
     - 637
     - 519

The cells that legalisation moves furthest are again the register slave's `sg13g2_buf_8` buffers on the nets to
the die's edges (615 to 654 um), placed by repair_design over a partition and legalised back to the spine's edge.

Final route
-----------

The first final route, `make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=5` from 05:06 by the machine's clock,
was stopped in its fifth pass, when the machine stopped. The build folder survived, and the final route ran
again from the repaired database (`eco.done` kept) with the flow's own bound, `make top_final TOP_ROUTE_CORES=14`,
from 06:57, beside an `--only` mutant run on one job. Its first four passes repeat the first route's counts exactly:

.. code-block:: text

   pass         0        1        2        3       4     5     6     7     8     9
   violations   34,356   12,704   11,767   2,150   700   475   346   259   170   125
   minutes      18.6     11.5     11.2     14.0    8.6   5.3   6.3   4.1   3.2   3.8
   run 23       37,672   12,394   11,967   2,868   (six passes: 1,225 after the sixth)

The detailed route took 1 h 27 min (10 h 35 min of processor time), and the finish and GDS stages 3 minutes
more. Of the 125 left, 94 are on Metal2, 26 on TopMetal1, 4 on Metal3 and 1 on TopMetal2, at about twenty places
(runs/swr_top_trial_route_end.rst, which carried this route on without a bound: 117 after seven more passes).

Sign-off of the bounded route
-----------------------------

`signoff run signoff/swr_top.toml --record -j 10` on that GDS, from 08:57, 49 minutes: **SIGNOFF FAIL**, 22
passed; failed crossings; open mutants, routing, antenna, DRC, LVS, slack and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23 (RTL of df5c6f3, six final passes)
     - Run 25 (ten final passes)
   * - slack
     - setup -1.626 ns at slow on 19 endpoints (TNS -3.629 ns), hold +0.053 ns
     - setup -0.230 ns at slow on 5 of 3,786 endpoints (TNS -0.659 ns); typical +1.657 ns, fast +2.306 ns; hold
       +0.045 ns at fast, +0.108 ns at typical, +0.194 ns at slow
   * - routing
     - 1,123 violations over 12 rules
     - 118 in the router's check (Metal2 57 shorts and 20 spacing, TopMetal1 34 shorts and 1 spacing, Metal3 3
       shorts and 1 spacing, TopMetal2 2 shorts), 16 shorts between signal nets
   * - DRC
     - 214 markers over 7 rules
     - 12 markers (M2.b 9, M2.a 2, M3.b 1), all at the router's places
   * - LVS
     - 49 shorts
     - 10 shorts
   * - antenna
     - 251 nets
     - 239 nets (the antenna rounds are skipped while the router stops at its bound)
   * - electrical
     - 10 pins over the slew limit, 4 over the capacitance limit
     - 2 pins over the slew limit (`partition_diode_1036/A` 2.907 ns and `partition_diode_316/A` 2.877 ns against
       2.507 ns, both on `test_mode`), none over the capacitance limit
   * - crossings
     - pass
     - fail: the configuration named the second stage of `u_core_reset_told` as `second_stage`, but the layout's
       netlist names that flop after the module's output, `u_core_reset_told.data_out`; with the name mended an
       `--only crossings` run passes (8 of 8)

The five setup misses are each a small gate driving a long net in the planes: `g_plane[0].u_plane/_07941_`
(sg13g2_a22oi_1, 195 fF, 1.97 ns), `_07885_` and `_07886_` (166 and 124 fF), `g_plane[1].u_plane/_08567_` (273 fF,
1.48 ns), `g_plane[0].u_plane/_13491_` (sg13g2_nand3_1, 182 fF, 2.04 ns) and `_07635_`, `_07665_`; the first is the
gate whose detoured net cost run 23 3.59 ns. The repair's own view had read +0.169 ns. `hresetn` meets its
checks at sign-off: its removal at the slave's registers is the top's worst hold path, +0.045 ns at fast
(`u_ahb_slave/hrdata[2]`), and its recovery at slow is not among the five worst paths of the asynchronous group,
whose least slack is +1.451 ns.

The mutant check caught 25 of 30 with the same five survivors as the `--only` runs ('tool:' row).

Own scripts
-----------

On this layout and the sign-off's parasitics and netlist, `make -k checks sims` and then `make -k checks_flat
checks_clock checks_ir` (the first ran before the sign-off had written its files):

.. code-block:: text

   checks_flat   func slow setup -0.233 ns (TNS -0.796 ns)      FAIL, the paths of the sign-off's setup misses
                 func fast hold +0.020 ns; shift met at both corners
   checks_clock  insertion 2.687 ns slow, 1.199 ns fast; skew 0.571 ns slow, 0.313 ns fast;
                 partition taps 19.7 ps slow, 5.1 ps fast           PASS
   checks_area   hold buffers 0.74% (partition), 0.09% (top); channels 29.76 um, no cells inside   PASS
   checks_ir     partition 0.153% VDD, 0.350% VSS; top 0.455% VDD, 0.341% VSS;
                 total 0.608% and 0.691%                            PASS
   sims          scan shift 2 of 2 partition chains and 11 of 11 top chains; four-state runs of the top's RTL
                 and netlist and of the partition's netlist          PASS

Antenna rounds on the bounded route
-----------------------------------

`make top_route_antenna TOP_ROUTE_CORES=14` (`flow/swr_top/route_antenna.tcl`), from 09:40 by the machine's clock,
beside the sign-off above and the own scripts. `check_antennas` found 239 nets over the ratio on the bounded route,
as sign-off did. A first attempt with a bound of four passes a round was stopped after its fourth pass; the stage
now routes ten passes a round, in two rounds at most.

.. code-block:: text

   round 1: repair_antennas put in 457 diodes
   pass         0       1       2       3     4     5     6     7     8     9
   violations   7,559   1,374   1,189   365   263   240   206   206   206   205      (1 h 04 min)
   then check_antennas: 7 nets
   round 2: 11 diodes
   pass         0       1       2       3     4     5     6     7     8     9
   violations   640     431     423     409   407   392   392   385   385   384      (55 min)
   then check_antennas: 0 nets

The diodes cost the route 80 violations in the first round (205 against 125) and 179 more in the second, whose
eleven diodes started the router's schedule again from 640. The flow therefore runs no round by default
(`TOP_ANTENNA_ROUNDS = 0`, with which the stage passes the bounded route on unchanged), and run 25's layout of
record is the bounded route above. The antenna rounds' layout went through fill and GDS and an `--only` run of the
checks they change (below).

`signoff run signoff/swr_top.toml --only antenna,routing,lvs,slack,electrical,crossings` on the antenna rounds'
GDS (from 11:48, 19 minutes; not a verdict, DRC not run):

.. code-block:: text

   check        bounded route (whole sign-off)          after two antenna rounds
   antenna      239 nets                                 none (the pending row then fails, having nothing under it)
   routing      118 in the router's check, 16 shorts     174, 44 shorts
   lvs          10 shorts                                18 shorts
   slack        setup -0.230 ns on 5 endpoints           setup -0.145 ns on 6 endpoints (TNS -0.463 ns)
   electrical   2 slew pins on test_mode                 6 slew pins, worst partition_diode_1036/A 2.825 ns
   crossings    (name mended since)                      pass

After that run the build was brought back to the flow's default, `make top_final` with no antenna round.

Hand-off views
--------------

`make handoff` on this layout (the bounded route, as restored) and run eco 11's partition wrote GDS, LEF, Liberty at
each corner, netlist, SPEF and both modes' SDC of each level to `build/handoff` in under two minutes. The top's
view sessions, one a corner, read setup -0.230 ns at slow, +1.657 ns at typical and +2.306 ns at fast, and hold
+0.194, +0.108 and +0.045 ns, the sign-off's figures.
