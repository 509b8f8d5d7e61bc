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

`make top_final TOP_ROUTE_CORES=14 TOP_ROUTE_LAST_PASS=5`, from 05:06 by the machine's clock, beside the
testbench's mutant runs at both levels (up to five jobs), which slowed its first passes:

.. code-block:: text

   pass         0        1        2        3
   violations   34,356   12,704   11,767   2,150
   minutes      23.7     12.7     11.3     11.2
   run 23       37,672   12,394   11,967   2,868

This record was written while the route's later passes ran. The make chain that runs the route's remaining passes,
fill and GDS, then `make -k checks sims` and `signoff run signoff/swr_top.toml --record`, had not ended, so the
final violations, the sign-off and the own checks of this layout are not in it.
